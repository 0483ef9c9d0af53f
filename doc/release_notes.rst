Release notes for iecc_checker 1.1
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

Release 1.1 is commit 84e6623 (tag ``v1.1``). Its figures come from run 21 (runs/21),
a full ``make signoff`` from a fresh clone of commit 61de084, with its
sign-off, and from the views that ``make views`` wrote from run 21's
routed database ("run 21 views"). Later commits up to the tag change
only the records, the documents and two scripts that print figures for
them. A figure that run 21 has not produced is an earlier run's and says
so. Run 21's sign-off gave SIGNOFF PASS (see ``runs/signoff_record.rst``),
and ``signoff run --release`` on its build gave SIGNOFF PASS with 30 checks passed,
the locked limits compared. The
clock-trunk layer rule of the requirements, which the sign-off does not
judge, is not met (see *Open items*), so the block is handed over signed
off but not complete by the requirements.

Changes since 1.0
-----------------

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
     - Die 2,146.56 x 1,447.74 um (3.108 mm2), 62,384 placed cells and eight
       macros; no DRC marker, no LVS open or short
     - run 21, sign-off
   * - ``iecc_checker.lef``
     - 517 signal pins: 199 east and 189 west on Metal3, 129 south on
       Metal2; VDD and VSS as 30 TopMetal1 stripes each; obstructions on
       Metal1 to Metal5 and TopMetal1 over the whole die; no TopMetal2
     - run 21 views
   * - ``iecc_checker.v``
     - Netlist after routing with 9,847 scan flops in eight chains of
       1,230 or 1,231; fill cells left out
     - run 21
   * - ``iecc_checker_slow.spef``
     - 62,599 nets, 836.0 pF in all, at max RC (capacitance x 1.12,
       resistance at nominal, as the sign-off scales the extraction)
     - run 21 views
   * - ``iecc_checker_fast.spef``
     - 62,599 nets, 656.9 pF in all, at min RC (capacitance x 0.88,
       resistance at nominal)
     - run 21 views
   * - ``iecc_checker_func.sdc``
     - core_clk 7.52 ns and lite_clk 15.04 ns, propagated; 562 input and
       464 output delays against the register nearest the mean arrival;
       derates, transition limits, drive and load as signed off
     - run 21 views
   * - ``iecc_checker_shift.sdc``
     - scan_clk 40 ns on ``core_clk``; every port at 20 ns against it
     - run 21 views
   * - ``iecc_checker_slow.lib``
     - 1.08 V, 125 C, aging derate; 266 setup, 264 hold and 221
       clock-to-output arcs; clock tree path 1.330 to 1.910 ns
     - run 21 views
   * - ``iecc_checker_fast.lib``
     - 1.32 V, -40 C with the macros' -55 C view, aging derate; the same
       arcs; clock tree path 0.606 to 0.862 ns
     - run 21 views

The ``area`` of the Liberty cell is the sum of its cell areas
(2,833,261.75 um2 in run 21 views), not its footprint, which the LEF gives.

Checks on the views
-------------------

``make views-check`` times the routed database at each corner with the
kit's libraries and the aging derate, and compares the views with it. On
run 21 views it compared 3,895 timing figures, besides the LEF's size,
supply and pin items, and found no failure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figures
     - Largest difference, slow
     - Largest difference, fast
   * - Setup and hold at 266 inputs, rise and fall
     - 8.1 ps
     - 3.9 ps
   * - Clock to output at 221 outputs, rise and fall
     - 6.8 ps, 0.24% at most
     - 4.4 ps, 0.39% at most
   * - Insertion delay, earliest and latest
     - 9.1 ps, 0.50% at most
     - 4.1 ps, 0.48% at most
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
should. On run 21 views its commands, run by hand on the run's folder, gave
2.73130 ns in the copy against 2.59546 ns in the block (+5.23%) and no
other failure among 3,895 figures (run 16 views: +5.30%, run 13
views: +5.32%, run 09 views: +5.18%).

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

The block is signed off by run 21's sign-off, except the clock-trunk layer
rule of the requirements, which the sign-off does not judge and which is
not met (222 segments off Metal4/Metal5 beyond pin access). Setup
(+0.047 ns, slow, at the ``chk_req_addr[16]`` output) and hold (+0.054 ns,
fast, both modes) are met, and so are removal and recovery. No pin is
over the 0.6 ns slew limit (worst 0.543 ns), no net breaks an antenna
rule, every scan port has a buffer, and the clock skew is 0.577 ns (slow)
and 0.248 ns (fast) against 0.6 ns (run 21 sign-off and clock report).
The ECO stage found nothing to repair, so the routed database is the
detailed router's. The first item stands in ``signoff/pending``.

- 222 clock-trunk segments lie off Metal4 and Metal5, or below 0.40 um
  wide, beyond pin access (201 on Metal3, 21 on Metal2; run 21 clock
  report; run 16: 322). The recorded attempts (runs/08 to runs/15) have
  not removed them. A fifth, which routes the trunk before the rest
  (``TRUNK_ROUTE=1``, run 22), left no such segment after the detailed
  route but is not finished and is not part of this release.
- The worst setup path is an east output with +0.047 ns at the slow
  corner; the SoC's budget on ``chk_req_*`` is the 4.9 ns that the
  interface gives, and nothing beyond it.
- The IR drop of 0.105% on VDD and 0.086% on VSS (run 21 sign-off) was measured with every
  TopMetal1 pin held at the supply, not through the SoC's TopMetal2
  straps. The block keeps 0.5% of the 2% and the SoC 1.5%.
- Each model of release 1.1 gives only the latest clock-to-output of a
  port, up to 0.816 ns later than the earliest at the slow corner (run 21
  views). From ef2d16f, ``make views`` also writes an early model for each
  corner for the SoC's hold check, which ``make views-check`` compared
  with a rebuild of run 21's routed database (*Integration notes for
  iecc_checker*, Early models). Until a release carries them, the SoC
  must allow for the spread given there.
- The models are of the functional mode only.
- The block is larger than the requirements' estimate of about 32,000
  instances (41,527 cells at synthesis at the smallest accepted window
  depth, run 21); the locked 64,000 cells is the size check's ceiling.
- Two control mutants survive the testbench (run 21 sign-off; the
  README gives the reasoning for each).
