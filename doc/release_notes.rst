Release notes for iecc_checker 1.3
==================================

``iecc_checker`` is the inline-ECC read checker of one LPDDR4 x16 channel,
a hard block on IHP SG13G2 at 133 MHz with eight two-port 256x32 SRAM
macros. This release hands over its layout and views for integration.
How to connect and time the block is in *Integration notes for
iecc_checker*.

Each release is the commit below, which carries its records and
documents, and its figures come from a full run of an earlier commit. A
copy of the repository may lack the tags, so the commit names the
release.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - Figures from
   * - 1.0
     - 7e55184
     - ``v1.0``
     - run 16, a fresh clone of 80a1712
   * - 1.1
     - 84e6623
     - ``v1.1``
     - run 21, a fresh clone of 61de084
   * - 1.2
     - ccdb164
     - ``v1.2``
     - run 23, a fresh clone of b596012 with ``TRUNK_ROUTE=1``
   * - 1.3
     - 1ed767a
     - ``v1.3``
     - run 27: run 26's database (a fresh clone of aabc931) up to the
       detailed route, the ECO rounds of 1e5dc7a, views and sign-off at
       6a96307

Release 1.3 is commit 1ed767a (tag ``v1.3``). Its figures come from run
27 (runs/26). Run 26, ``make signoff THREADS=8`` in a fresh clone of
aabc931, laid the block out from release 1.3's RTL and failed its
sign-off on one net's slew alone. The ECO rounds were then changed
(1e5dc7a), and run 27 took run 26's database from the detailed route on,
whose stage inputs had not changed, through the new rounds, the finish,
the views, the own checks and the sign-off, with the clone at 6a96307
for the views and the sign-off. Run 27's sign-off gave SIGNOFF PASS (28
passed, ``runs/signoff_record.rst``), and every own check passed, the
clock report's trunk rule included. The release check, ``signoff run
--release`` on run 27's build from the project's folder with the locked
limits compared, gave SIGNOFF PASS with 30 checks passed (runs/26). Run
28, ``make signoff THREADS=8`` in a fresh clone of 6a96307, rebuilt the
block from nothing with the same verdict and figures, and the release
check on its build passed as well. A figure that run 27
has not produced is an earlier run's and says so.

Changes since 1.2
-----------------

What the SoC's software must know:

- The register map is version 0x02 (``INFO[15:8]``). Offset 0x01C holds
  ``CE_THRESHOLD`` (RW, ``[15:0] THRESHOLD``, byte lanes 0 and 1, reset
  to 0 by a core reset). In version 0x01 that offset reads 0 and ignores
  writes.
- A CE event sets ``IRQ_STATUS.CE`` only once ``CE_COUNT``, with the event
  counted, has reached ``THRESHOLD``. With ``THRESHOLD`` at 0 or 1, its
  reset value, the block behaves as release 1.2 (doc/interface.rst,
  *Corrected-error threshold*).

What the SoC's integration must know:

- A dropped PHY beat is only counted. In release 1.2 a dropped beat
  followed by the next line on its tag, with no other beat between, left
  that line one beat rotated: a data line returned with OKAY in the wrong
  beat order, or a check line stored rotated, which gave false
  corrections, SLVERR and wrong counters and log. Dropped beats are an
  integration fault, but SoCs on release 1.2 should keep every PHY return
  within the rules of *Interface of iecc_checker*.
- The layout is new: placement, tree, routing, port timing and the models'
  arcs move, and *Integration notes for iecc_checker* gives run 27 views'
  figures. The setup arcs of ``chk_inv_valid`` and ``chk_inv_addr`` are
  -0.276 and -0.200 ns (slow and fast), and that of ``phy_*`` at the fast
  corner -0.070 ns (run 23: -0.201, -0.171 and -0.026 ns). The outline,
  the pins, the macros and their placement and the power grid are those
  of release 1.2.
- Setup +0.096 ns at the slow corner (the ``chk_req_addr[2]`` output),
  hold +0.028 ns at the fast corner in both modes (run 23: +0.049 and
  +0.025 ns). Skew 0.538 ns (slow) and 0.224 ns (fast), latest sink 2.056
  and 0.914 ns (run 23: 0.563 and 0.248 ns, 2.082 and 0.937 ns), with 0
  trunk segments off Metal4 and Metal5.
- Scan: 9,863 flops in chains of 1,232 or 1,233 (1.2: 9,847 in chains of
  1,230 or 1,231).
- The interface note states several port timings by the cycle and lite
  edge: the drop of ``req_ready`` during an invalidation (it was stated
  one cycle early), B response timing, the cycle of a dropped beat's and
  an unmapped request's event, ``csr_irq`` after a change and after a
  core reset, and the drain counted from the release (``R + 63`` to
  ``R + 67``). The RTL is unchanged by these.

The functional ECO of change 1 on release 1.2 (runs/24) is not part of
this release.

Release 1.2
-----------

Release 1.2 is commit ccdb164 (tag ``v1.2``). Its figures come from run 23 (runs/23), a
full ``make signoff THREADS=8 TRUNK_ROUTE=1`` from a fresh clone of commit
b596012, with its sign-off. Its release check, ``signoff run --release``
on run 23's build with the locked limits compared, gave SIGNOFF PASS with
30 checks passed.

Changes in 1.2 since 1.1
------------------------

- The clock trunk meets the requirements' layer rule: every trunk
  segment lies on Metal4 or Metal5 at 0.40 um beyond pin access at both
  corners (run 21: 222 segments on Metal2 and Metal3). The flow routes
  the trunk on its own after the tree (the trunk stage, ``4_4_trunk``),
  with Metal2 and Metal3 closed outside windows at the trunk pins, pads
  early leaf drivers on the extracted trunk, puts an antenna diode under
  a Metal4 wire of each trunk pin's own island, and holds the trunk
  through the global route, the detailed route and the ECO.
- The clock arrivals move a little: skew 0.563 ns (slow) and 0.248 ns
  (fast), latest sink 2.082 and 0.937 ns (run 21: 0.577 and 0.248 ns,
  2.094 and 0.937 ns); the sign-off's mean arrival at the registers is
  1.687 ns (slow) and 0.753 ns (fast).
- Setup +0.049 ns at the slow corner (the ``chk_req_valid`` output), hold
  +0.025 ns at the fast corner in both modes (run 21: +0.047 and
  +0.054 ns). The ECO's first round repaired hold at three SRAM data
  inputs.
- The port timing and the models' arcs move with the new layout;
  *Integration notes for iecc_checker* gives run 23 views' figures. The
  setup arcs of ``chk_inv_valid`` and ``chk_inv_addr`` are now negative at
  both corners (-0.201 and -0.171 ns), and that of ``phy_*`` at the fast
  corner (-0.026 ns).
- The hand-off carries an early timing model for each corner for the
  SoC's hold check (``iecc_checker_slow_early.lib`` and
  ``iecc_checker_fast_early.lib``), which ``make views-check`` compares
  with the block: 7,789 figures, no failure (run 23 views).
- The RTL, the outline, the pins, the macros and their placement, the
  power grid and the tree's topology are those of release 1.1.

Changes in 1.1 since 1.0
------------------------


- Design-review row 23 is done: a control read accepted just before
  ``core_rst_n`` falls ends with SLVERR. The R response waits one lite
  cycle after the read takes its word, so a control read completes six
  core cycles after its AR handshake instead of four, and back-to-back
  reads complete once every four lite cycles (*Interface of
  iecc_checker*, Registers).
- The R register's FIFO head select has a copy of the read pointer for
  each 18-bit slice (a kept three-bit register for each of eight
  slices), for a setup path that runs 17 and 19 missed.
- The flow: a guard on the tree stage's first hold repair, the east
  output branch one stage later, a shift-mode hold repair after the tree,
  and the ECO in three rounds with the antenna-diode nets held.
- Scan: 9,847 flops in chains of 1,230 or 1,231 (1.0: 9,825 in chains of
  1,228 or 1,229).
- The clock arrivals at both corners, the port timing and the models' arcs
  move with the new layout; *Integration notes for iecc_checker* gives
  run 21's figures.

Views
-----

``make views`` writes every view into ``build/iecc_checker/views`` from
the routed database, and ``make views-check`` compares them with the
block. No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 24 48 28

   * - File
     - Figures
     - Run
   * - ``iecc_checker.gds``
     - Die 2,146.56 x 1,447.74 um (3.108 mm2), 62,104 placed cells and eight
       macros; no DRC marker, no LVS open or short
     - run 27, sign-off
   * - ``iecc_checker.lef``
     - 517 signal pins: 199 east and 189 west on Metal3, 129 south on
       Metal2; VDD and VSS as 30 TopMetal1 stripes each; obstructions on
       Metal1 to Metal5 and TopMetal1 over the whole die; no TopMetal2
     - run 27 views
   * - ``iecc_checker.v``
     - Netlist after routing with 9,863 scan flops in eight chains of
       1,232 or 1,233; fill cells left out
     - run 27
   * - ``iecc_checker_slow.spef``
     - 62,322 nets, 816.4 pF in all, at max RC (capacitance x 1.12,
       resistance at nominal, as the sign-off scales the extraction)
     - run 27 views
   * - ``iecc_checker_fast.spef``
     - 62,322 nets, 641.4 pF in all, at min RC (capacitance x 0.88,
       resistance at nominal)
     - run 27 views
   * - ``iecc_checker_func.sdc``
     - core_clk 7.52 ns and lite_clk 15.04 ns, propagated; 562 input and
       464 output delays against the register nearest the mean arrival;
       derates, transition limits, drive and load as signed off
     - run 27 views
   * - ``iecc_checker_shift.sdc``
     - scan_clk 40 ns on ``core_clk``; every port at 20 ns against it
     - run 27 views
   * - ``iecc_checker_slow.lib``
     - 1.08 V, 125 C, aging derate; 266 setup, 264 hold and 221
       clock-to-output arcs; clock tree path 1.331 to 1.871 ns
     - run 27 views
   * - ``iecc_checker_fast.lib``
     - 1.32 V, -40 C with the macros' -55 C view, aging derate; the same
       arcs; clock tree path 0.607 to 0.848 ns
     - run 27 views
   * - ``iecc_checker_slow_early.lib``, ``iecc_checker_fast_early.lib``
     - Early models for hold, read with ``read_liberty -min``: the late
       model with each clock-to-output table moved to the earliest
       arrival of an unaged part, generated by ``flow/early_liberty.py``
       (its ``comment`` says so); the same arcs
     - run 27 views

The ``area`` of the Liberty cell is the sum of its cell areas
(2,833,034.50 um2 in run 27 views), not its footprint, which the LEF gives.

Checks on the views
-------------------

``make views-check`` times the routed database at each corner with the
kit's libraries and the aging derate, and compares the views with it. On
run 27 views it compared 7,789 timing figures of the late and early
models, besides the LEF's size, supply and pin items, and found no
failure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figures
     - Largest difference, slow
     - Largest difference, fast
   * - Setup and hold at 266 inputs, rise and fall
     - 10.1 ps
     - 3.7 ps
   * - Clock to output at 221 outputs, rise and fall
     - 6.8 ps, 0.23% at most
     - 3.6 ps, 0.30% at most
   * - Early clock to output
     - 0.00% at most
     - 0.00% at most
   * - Insertion delay, earliest and latest
     - 6.3 ps, 0.34% at most
     - 3.3 ps, 0.40% at most
   * - Output load, pin capacitance and 15 fF
     - 0.05 fF
     - 0.05 fF
   * - LEF pins against the database
     - 517 signal pins and both supplies equal, each on its edge
     -
   * - SPEF, slow over fast capacitance
     - 1.27273, as 1.12 / 0.88
     -

``make views-check-bad`` scales the clock-to-output arc of ``axi_rvalid``
in a copy of the slow model by 5%, and the check fails on it as it
should. In run 23's folder after the run it gave 2.89368 ns in the copy
against 2.75034 ns in the block (+5.21%; run 21 views: +5.23%, run 16
views: +5.30%). ``make views-check-early-bad`` moves the same arc of the
fast early model 5% later, and the check fails on it: 1.12531 ns against
1.07172 ns, later than the block and so optimistic for hold.

The views that run 09's own flow wrote fail the same check: their
models were written at nominal RC (insertion delay 4 to 5% low at the
slow corner and 5 to 8% high at the fast one), their data inputs had no
driving cell, and the ``csr_*`` ports had no arcs at all, since the
control port's generated clock hid them. This release writes the models
on the extraction scaled as the sign-off scales it at each corner
(capacitance x1.12 or x0.88, resistance at nominal), from an SDC that
leaves only the clock port undriven and times the AXI4-Lite slave on
core_clk.

Open items
----------

The block is signed off by run 27's sign-off, and the clock-trunk layer
rule of the requirements, which the sign-off does not judge, is met by
the own clock report at both corners (0 segments off Metal4 and Metal5
beyond pin access). Setup (+0.096 ns, slow, at the ``chk_req_addr[2]``
output) and hold (+0.028 ns, fast, both modes) are met, and so are
removal and recovery. No pin is over the 0.6 ns slew limit (worst
0.564 ns), no net breaks an antenna rule, every scan port has a buffer,
and the clock skew is 0.538 ns (slow) and 0.224 ns (fast) against 0.6 ns
(run 27 sign-off and clock report). ``signoff/pending`` is empty. These
items stay open, each with the run it comes from:

- The worst setup path is an east output with +0.096 ns at the slow
  corner; the SoC's budget on ``chk_req_*`` is the 4.9 ns that the
  interface gives, and nothing beyond it.
- Hold at the fast corner is met by 0.028 ns, at an SRAM data input of
  check-line slice 2 (run 23: 0.025 ns).
- The IR drop of 0.089% on VDD and 0.081% on VSS (run 27 sign-off) was
  measured with every TopMetal1 pin held at the supply, not through the
  SoC's TopMetal2 straps. The block keeps 0.5% of the 2% and the SoC 1.5%.
- The early models are generated by ``flow/early_liberty.py`` from the
  late ones, since ``write_timing_model`` writes only the latest
  clock-to-output (*Integration notes for iecc_checker*, Early models).
- The models are of the functional mode only.
- The block is larger than the requirements' estimate of about 32,000
  instances (41,787 cells at synthesis at the smallest accepted window
  depth, run 27); the locked 64,000 cells is the size check's ceiling.
- Two control mutants survive the testbench (run 27 sign-off; the
  README gives the reasoning for each).
- A dropped beat between two beats of one line, and a check beat for a
  slot whose fetch is waiting on ``chk_req`` but not yet accepted, are in
  no directed case, and the interface note does not say what either does.
