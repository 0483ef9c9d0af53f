Integration notes for iecc_checker
==================================

One ``iecc_checker`` serves each LPDDR4 x16 channel. It sits between the
controller front end, the scheduler and the PHY read path, and its
AXI4-Lite port hangs on the SoC control bus. It is delivered as a hard
block of 2,146.56 x 1,447.74 um with signals on Metal1 to Metal5, its
supply pins on TopMetal1 and TopMetal2 left free. The behaviour at its
ports and registers is defined in *Interface of iecc_checker*, and its
internal design in *Specification of iecc_checker*. This note gives what
the SoC must provide around the block.

Every figure names the run it comes from. "Run 27" is release 1.3's
routed database: ``make signoff THREADS=8`` laid the block out from
release 1.3's RTL (run 26, a fresh clone of aabc931, up to the detailed
route) and finished it with the ECO rounds of commit 1e5dc7a, with the
own checks and the sign-off that it ran on it (runs/26). "Run 27 views" are the hand-off views
that ``make views`` wrote from that database, and the block's own timing
that ``make views-check`` measured on it; the port and clock figures
below were read from them by ``scripts/integration_figures.py``. Where run
27 has not given a figure, the figure is an earlier run's and says so:
"run 23" is release 1.2's database (a ``make signoff THREADS=8
TRUNK_ROUTE=1`` from a fresh clone of b596012), and "run 21 rebuild" is
release 1.1's flow (the trunk routed with the other nets) run again from
commit 63cd29a. Run 27's sign-off passes, and the clock-trunk layer
rule is met (see *Open items*).

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep at the die edge (0.8 um deep
for ``core_clk`` and ``core_rst_n``), on Metal3 along the east and west
edges and on Metal2 along the south edge. The north edge has no pin,
since the staging and check-line macros are flush with it. Positions are
the pin centres along the edge, from the south-west corner (run 27
views, unchanged from run 09).

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Position (um)
   * - East
     - Metal3
     - ``phy_data``
     - 128
     - y 184.4 to 1,232.3
   * - East
     - Metal3
     - ``chk_inv_*``, ``chk_req_*``, ``phy_tag``, ``phy_valid``
     - 71
     - y 623.3 to 770.3
   * - West
     - Metal3
     - ``axi_r*``
     - 141
     - y 688.4 to 982.4
   * - West
     - Metal3
     - ``req_*``
     - 48
     - y 1,196.6 to 1,295.3
   * - South
     - Metal2
     - ``csr_*``, ``lite_clk_en``, ``lite_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 127
     - x 30.7 to 333.1
   * - South
     - Metal2
     - ``core_rst_n``, ``core_clk``
     - 2
     - x 1,107.4 and 1,117.4

The 517 signal pins are the same in the LEF, the netlist, both Liberty
models and the routed database (``make views-check``, run 27 views).
``core_clk`` enters in the central gap between the south macro pairs, and
its trunk runs north from there.

Clocks
------

``core_clk`` is the only clock pin. It carries 133 MHz (7.52 ns) in
functional operation and the tester's 25 MHz scan clock in shift mode.

The control port runs at 66.5 MHz on lite_clk, which the block makes from
core_clk by removing every other pulse in a clock gate. ``lite_clk_en``
carries the phase of the SoC's divided clock. It is high in the core cycle
that ends with a lite_clk rising edge and low in the cycle before, so it
toggles every cycle. The SoC control clock must be that divided clock,
with its rising edges on the core edges that ``lite_clk_en`` marks. In the
SoC constraints the ``csr_*`` paths are two-cycle paths of core_clk in
that phase.

- ``lite_clk_en`` must never be high in two cycles in a row. If it is, the
  second cycle makes no lite edge and ``IRQ_STATUS.PHASE`` is set.
- ``lite_clk_en`` must toggle while ``lite_rst_n`` is asserted and after it
  is released, because the lite reset is sampled on lite_clk.
- In shift mode the clock gate is held open and ``lite_clk_en`` is ignored.

A control read returns the register values of the core cycle after its AR
handshake, and its R handshake can come three lite cycles after the AR
handshake at the earliest: the response waits one lite cycle after the
values are taken, so that a read accepted just before ``core_rst_n`` falls
ends with SLVERR. The next AR handshake can follow one lite cycle after
the R handshake, so back-to-back reads complete once every four lite
cycles (60.2 ns). *Interface of iecc_checker* (Registers) gives it edge by
edge.

Clock latency
~~~~~~~~~~~~~

Input budgets count from the mean clock arrival at the block's registers,
so the SoC tree must deliver ``core_clk`` to the block pin early by the
block's insertion delay, balanced against the SoC registers that talk to
the block. Output budgets count from the pin, and the Liberty
clock-to-output arcs include the insertion delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers, sign-off
     - Late arrival, earliest / mean / latest, clock report
     - Model clock tree path, min to max
     - Block's own, min to max
   * - Slow
     - 1.729 ns (run 27)
     - 1.518 / 1.880 / 2.056 ns (run 27)
     - 1.331 to 1.871 ns (run 27 views)
     - 1.331 to 1.865 ns (run 27 views)
   * - Typical
     - 1.120 ns (run 27)
     - not measured
     - no model
     - not measured
   * - Fast
     - 0.771 ns (run 27)
     - 0.690 / 0.843 / 0.914 ns (run 27)
     - 0.607 to 0.848 ns (run 27 views)
     - 0.607 to 0.845 ns (run 27 views)

The sign-off's mean lies midway between its early and late arrivals under
5% OCV and 5% aging on cells. The clock report (``make clock-report``)
gives the late arrival with the same derates, on the extraction scaled as
the sign-off scales it (capacitance x1.12 at the slow corner and x0.88 at
the fast one, resistance at nominal), over all 9,863 flops and 16 macro
clock pins. The model and the block's own figures carry the aging derate
alone, rising edge.

In run 27 the ECO stage rewired no clock net, so the clock tree is the
detailed route's, with the trunk as the trunk stage routed it
(``runs/signoff_record.rst``). The extraction has no open net, so these
arrivals read the whole tree. At the slow corner run 27's clock report
gives a mean of 1.880 ns and a latest sink at 2.056 ns, inside the plan's
window of 1.60 to 2.15 ns, and a skew of 0.538 ns over all sinks
(0.224 ns at the fast corner). The macro clock pins arrive 0.089 to
0.208 ns before the flop mean, within the 0.4 ns that the specification
allows. The 35 east output registers arrive at 1.518 to 1.541 ns, below
the 1.60 to 1.65 ns that the plan gives their branch; the worst setup
path of the block is one of their outputs (``chk_req_addr[2]``, +0.096 ns
at the slow corner), and the sign-off's clock check passes with every
port register within 0.325 ns of the mean. Every trunk
segment lies on Metal4 or Metal5 at 0.40 um beyond pin access. The SoC
tree should be balanced to run 27's figures.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. ``core_rst_n`` covers everything on
core_clk, the layout table included. ``lite_rst_n`` covers only the
AXI4-Lite slave.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - What it clears
     - What goes on
   * - ``core_rst_n``
     - Window, directory, retire pipeline, R FIFO, layout table, ``CTRL``, interrupt registers, counters and error log. ``axi_rvalid`` and ``chk_req_valid`` fall within two core cycles. After the release the block drains for 64 core cycles with ``req_ready``, ``chk_req_valid`` and ``chk_inv_ready`` low, dropping every PHY beat.
     - The lite side stays out of reset, but all ``csr_*ready`` are low while the core side is in reset, and a transfer that meets the reset is answered with SLVERR and has no effect.
   * - ``lite_rst_n``
     - The AXI4-Lite slave. From the second lite edge that samples it low, no handshake completes, and transfers not yet answered are lost.
     - Requests, returns, the R channel, the table, counters and log are untouched.

At power-on:

1. Hold ``core_rst_n`` and ``lite_rst_n`` low with ``core_clk`` running and
   ``lite_clk_en`` toggling for at least three lite cycles (six core
   cycles), or the lite reset does not take effect. Reset the scheduler
   with the block.
2. Release both, in either order. The core release is seen two core edges
   after the pin rises. The control port can complete its first handshake
   at the fourth lite edge that samples ``lite_rst_n`` high, and not
   before the core side is out of reset (within eight core cycles of
   ``core_rst_n`` rising).
3. Software waits for ``STATUS.DRAINING`` to clear, writes the regions and
   sets ``CTRL.TABLE_EN``. ``req_ready`` rises within 12 cycles of that
   write's B response.

The SoC must keep these rules for a core reset at any time:

- The scheduler is reset whenever ``core_rst_n`` is asserted, so that it
  sends no command for the block's tags after the reset.
- Every return of a command sent before ``core_rst_n`` rose reaches the
  pins by cycle ``R + 63``, where ``R`` is the first cycle in which
  ``core_rst_n`` is high (63 core cycles, 474 ns, within a drain of
  ``RESET_DRAIN_CYCLES`` = 64). The specification derives that figure assuming at most eight
  reads past the point where a scheduler reset can cancel them, and at
  most 12 core cycles in the PHY read path. If the SoC exceeds either, the
  constant is raised.
- Requests accepted before a core reset never return on the R channel, so
  the R-channel master must be reset with the block or treat them as lost.
- After a core reset the table is empty, and software programs it again
  as in step 3.
- A lite reset loses the AXI4-Lite transfers in flight, so the control
  interconnect must be reset with it or time such transfers out.

Port timing
-----------

Input delays count from the mean clock arrival inside the block, and
output delays from the ``core_clk`` pin. Each port is driven by an
sg13g2_buf_4 and loaded with 15 fF; a heavier load takes more of the
budget, as the Liberty tables show. In shift mode every port is held to
20 ns against the 40 ns scan clock.

======================  =====  ============================  ============================
Ports                   Edge   Input delay (func)            Output delay (func)
======================  =====  ============================  ============================
``phy_*``, ``chk_*``    East   4.9 ns                        4.9 ns
``req_*``               West   3.4 ns                        3.4 ns
``axi_r*``              West   3.0 ns                        3.0 ns
``csr_*``               South  7.52 ns on lite_clk           7.52 ns on lite_clk
``lite_clk_en``         South  3.76 ns
``scan_*``              South  3.76 ns                       3.76 ns
======================  =====  ============================  ============================

The Liberty models give the block's side of each budget. The table lists
the largest setup and hold at each interface, and the latest
clock-to-output at 15 fF, all against the rising edge at the ``core_clk``
pin, as the block's own timing gives them (run 27 views, aging derate, no
OCV). The models match them to within 10.1 ps on setup and hold and 0.30%
on clock-to-output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow / fast
     - Hold, slow / fast
     - Clock to output, slow / fast
   * - ``phy_*``
     - 0.021 / -0.070 ns
     - 0.761 / 0.388 ns
     -
   * - ``chk_req_ready``
     - 0.320 / 0.036 ns
     - 0.518 / 0.328 ns
     -
   * - ``chk_inv_valid``, ``chk_inv_addr``
     - -0.276 / -0.200 ns
     - 0.731 / 0.385 ns
     -
   * - ``req_valid``, ``req_id``, ``req_addr``
     - 0.830 / 0.229 ns
     - 0.741 / 0.382 ns
     -
   * - ``axi_rready``
     - 1.370 / 0.407 ns
     - 0.521 / 0.348 ns
     -
   * - ``csr_*`` inputs
     - 1.687 / 0.565 ns
     - 1.051 / 0.507 ns
     -
   * - ``lite_clk_en``
     - 0.524 / 0.169 ns
     - 0.596 / 0.338 ns
     -
   * - ``chk_req_*`` outputs
     -
     -
     - 2.116 / 0.922 ns
   * - ``chk_inv_ready``
     -
     -
     - 2.102 / 0.920 ns
   * - ``req_ready``, ``req_slot``
     -
     -
     - 3.212 / 1.339 ns
   * - ``axi_r*`` outputs
     -
     -
     - 2.621 / 1.121 ns
   * - ``csr_*`` outputs
     -
     -
     - 3.350 / 1.384 ns

The hold figures are positive because the block's clock arrives late:
with the SoC tree balanced as above, they are covered by the SoC's own
insertion delay. For the same reason the setup of ``chk_inv_valid`` and
``chk_inv_addr`` is negative at both corners in run 27 (-0.276 and
-0.200 ns), and that of ``phy_*`` at the fast corner (-0.070 ns), since
the data reaches their registers before the clock does. What the models do not say:

- They are of the functional mode only. Shift timing at the SoC uses the
  shift SDC's 20 ns budgets, and ``scan_out`` has no arc in the models
  because ``test_mode`` holds it low.
- The ``csr_*`` arcs are against core_clk. The two-cycle relation of the
  control port is the SoC's constraint.
- ``core_rst_n`` and ``lite_rst_n`` have a setup arc only, from the bound
  of one core period that the block keeps on them.
- The late models carry the 5% aging derate, applied by scaling the cell
  delay tables of the kit's libraries. The early models give the
  clock-to-output of an unaged part (see *Early models*). Neither has OCV,
  which the SoC applies.
- The setup arcs are an aged part's. Where the clock path inside the
  block is longer than the data path, a new part needs more setup at that
  port, by up to 52 ps at the slow corner and 22 ps at the fast corner
  (``csr_wdata[22]``, run 21 rebuild timed by ``scripts/views_timing.tcl``
  with the cell derate at 1.0). The largest setup of each interface
  in the table above rises by 3 ps at most (``chk_req_ready``, fast
  corner), so we have left the arcs as they are.
- The fast model is computed with the SRAM macro's -55 C view beside the
  -40 C cells, the only fast view that the kit has for the macro, and the
  SoC's fast-corner analysis inherits that pairing.

Early models
~~~~~~~~~~~~

The late models give each output its latest clock-to-output, which a
setup check needs. A hold check needs the earliest, so each corner has an
early model as well, and the SoC reads it as that corner's min library:

.. code-block:: tcl

   read_liberty -corner slow -max iecc_checker_slow.lib
   read_liberty -corner slow -min iecc_checker_slow_early.lib
   read_liberty -corner fast -max iecc_checker_fast.lib
   read_liberty -corner fast -min iecc_checker_fast_early.lib

OpenSTA then takes the clock-to-output and hold arcs of every min path
from the early model, and the arcs of every max path from the late one. It
pairs the two cells port by port and arc by arc, so the early model is
the late model with two kinds of tables changed:

- Each clock-to-output table is moved, with its slope over load kept, to
  the earliest arrival at the output's own load. Aging is a late derate,
  so that arrival is an unaged part's, which comes 4.0 to 4.6% (37 to
  132 ps) before an aged part's earliest.
- Each hold constraint is the larger of an aged and an unaged part's.
  The unaged one is larger at 13 ``phy_data`` arcs at the slow corner and
  one at the fast corner, by 4.8 ps at most (run 21 rebuild).

The table gives the earliest clock-to-output of an unaged part over each
group of outputs, beside the latest from the late models, at 15 fF and
against the rising edge at the ``core_clk`` pin (run 27 views, no OCV).

.. list-table::
   :header-rows: 1

   * - Ports
     - Earliest, slow / fast
     - Latest, slow / fast
   * - ``chk_req_*`` outputs
     - 1.828 / 0.804 ns
     - 2.116 / 0.922 ns
   * - ``chk_inv_ready``
     - 1.969 / 0.859 ns
     - 2.102 / 0.920 ns
   * - ``req_ready``, ``req_slot``
     - 2.666 / 1.112 ns
     - 3.212 / 1.339 ns
   * - ``axi_r*`` outputs
     - 2.077 / 0.894 ns
     - 2.621 / 1.121 ns
   * - ``csr_*`` outputs
     - 2.128 / 0.914 ns
     - 3.350 / 1.384 ns

A flow that reads one model per corner must time hold with the early
model. With the late model alone, a hold check on an output is optimistic
by the spread between the two, up to 0.859 ns at the slow corner and
0.326 ns at the fast corner (``csr_wready``), and 0.192 ns and 0.090 ns at
the median output (run 27 views).

The installed OpenROAD (26Q2) cannot write the early model by itself.
``write_timing_model`` takes only the scene, library and cell names, and
builds every clock-to-output table from the latest arrival. OpenSTA also
ignores ``min_delay_flag``, and did not use a second ``rising_edge`` arc in
one model for min paths when we tried it, so the min arcs cannot share a
file with the max ones. ``flow/views.tcl`` therefore writes a model of the
unaged part with the tool, times the earliest arrival at every output in
the same session, and ``flow/early_liberty.py`` builds the early model from
the late one with them. The model's ``comment`` says that it is
generated. ``make views-check`` compares every early arc with the block's
own timing of an unaged part, and fails on ``make views-check-early-bad``,
whose copy of the fast early model has the ``axi_rvalid`` arc 5% late.

Scheduler and front end
-----------------------

The front end presents each read on ``req_*``. In the cycle of acceptance
``req_slot`` shows the window slot that the request takes, and the front
end sends the data read to the scheduler with tag ``{0, req_slot}``,
exactly once for each accepted request.

The block sends its own check-line fetches on ``chk_req`` with
``chk_req_tag = {1, k}``, where ``k`` is a check slot. The scheduler
returns each fetch once, with that tag on ``phy_tag``.

On ``phy_tag`` bit 6 gives the kind of line and the low six bits give the
slot. A line returns as four beats in order, with ``phy_valid`` high for
each, and no other line's beat may come between them. ``phy_valid`` may be
low between beats. The port has no backpressure. The scheduler may return
data and check lines in any order, and a data beat may arrive in any cycle
after its request was accepted. Outside the drain that follows a core
reset, a beat that matches no waiting request or fetch is dropped and
counted in ``PROT_COUNT``, which always points to an integration fault.

Invalidation and same-address order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write elsewhere in the controller changes both a data line and its check
line in DRAM. The block pairs each read with check bits from the same side
of every write only when the SoC keeps these rules.

1. Before the write path changes a check line, it presents the check
   line's address on ``chk_inv`` and waits for the handshake.
2. It sends the write's check-line update and its data write to the
   scheduler only after that handshake.
3. The front end raises ``chk_inv_valid`` only in a cycle in which it
   presents no read on ``req_*``, and presents no new read from then until
   the scheduler has taken both the data write and the check-line update.
4. The scheduler keeps same-address order among data reads and writes, and
   among check fetches and updates.
5. The front end sends the data read of every accepted request to the
   scheduler before the next ``chk_inv`` handshake.

Rule 2 applies to the data write as well as the update. If the data write
reached the scheduler before the handshake, a read accepted in between
would fetch its check line before the update and its data after the write,
and a correct line would be "corrected" and returned with OKAY.

Rule 3 closes the window between the handshake and the update. Take lines
X and Y on one check line C. If a read of Y were accepted after the
handshake for a write of X but before the scheduler took C's update, its
fetch could overtake the update and bring the old C into a slot that is
valid and not stale. Later reads of X would then check new data against
old check bits until the slot is evicted. With rule 3 every fetch after the
handshake comes from a read accepted after the update. The rule also keeps
a stream of reads from holding off ``chk_inv_ready``. The testbench drives
its front end and write path this way, with the scheduler taking a write up
to 12 cycles after its handshake.

Power
-----

The block has two supply pins, each a set of vertical TopMetal1 stripes
(run 27 views, unchanged from run 09). The SRAM supplies ``VDD!`` and
``VDDARRAY!`` are joined to VDD inside the block, and its grid runs on
Metal5 and TopMetal1.

=====  =======  =====  ==============================  ==========  ====================
Pin    Stripes  Width  Left edge, x (um)               Pitch (um)  Extent in y (um)
=====  =======  =====  ==============================  ==========  ====================
VDD    28       2.2    60.31 to 2,101.51               75.6        6.68 to 1,441.06
VDD    2        5.0    4.16 and 2,137.40                           6.68 to 1,441.06
VSS    28       2.2    53.11 to 2,094.31               75.6        6.68 to 1,441.06
VSS    2        5.0    11.16 and 2,130.40                          13.68 to 1,434.06
=====  =======  =====  ==============================  ==========  ====================

The SoC connects from TopMetal2 with straps across the stripes and
TopVia2 where a strap crosses a stripe of its own net. The LEF obstructs
TopMetal1 over the whole block apart from the pins, so the SoC routes
nothing else there.

Run 27's sign-off gives 79.1 mW at the typical corner (1.20 V, 25 C) with
the activity of the testbench's workload run, 27.2 mW of it in the macros
and 17.9 mW in the clock tree (run 23: 79.1 and 17.9 mW). That activity comes from a simulation
without cell delays, so glitch power is left out.

Static IR drop is limited to 2% per rail (24 mV at 1.2 V) at the cells,
and the drops of the block and of the SoC grid add. We keep 0.5% (6 mV)
for the block, and the SoC keeps 1.5% (18 mV) from its supply to the
block's TopMetal1 pins. Run 27's sign-off measured 0.089% (1.07 mV) on VDD
and 0.081% (0.98 mV) on VSS at the activity of the workload run, with
every TopMetal1 pin shape held at the supply (run 23: 0.090% and 0.087%).
The SoC's real feed, through its TopMetal2 straps only, has not been given
to the check yet, so the block's share is a budget that a check with that
feed must confirm.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``, clocked on ``core_clk``. In shift mode the tester holds
``test_mode`` and ``scan_en`` high and runs ``core_clk`` at 25 MHz. Every
clock gate is then open and both reset synchronizers pass their pin
straight through, so the tester controls the resets. With ``test_mode``
low, ``scan_out`` is 0 and ``scan_en`` must be low.

=====  ===============  ================  =====  =====
Chain  Input            Output            Flops  Run
=====  ===============  ================  =====  =====
0      ``scan_in[0]``   ``scan_out[0]``   1,232  27
1      ``scan_in[1]``   ``scan_out[1]``   1,233  27
2      ``scan_in[2]``   ``scan_out[2]``   1,233  27
3      ``scan_in[3]``   ``scan_out[3]``   1,233  27
4      ``scan_in[4]``   ``scan_out[4]``   1,233  27
5      ``scan_in[5]``   ``scan_out[5]``   1,233  27
6      ``scan_in[6]``   ``scan_out[6]``   1,233  27
7      ``scan_in[7]``   ``scan_out[7]``   1,233  27
=====  ===============  ================  =====  =====

The chains hold 9,863 flops. A full load takes 1,233 shift cycles,
49.3 us at 25 MHz. The shift simulation of run 27's final database passes
through every chain, with 256 bits compared on each. In shift mode every
scan port is held to 20 ns in and out against the scan clock.

SRAM macros
-----------

The eight RM_IHPSG13_2P_256x32_c2_bm_bist macros each write on port A and
read on port B, and about 2,000 of their pins are tied. One tie cell
serves up to eight pins, the fanout limit.

=========================================  ========  ==========================================
Pins                                       Tied to   Why
=========================================  ========  ==========================================
``A_WEN``, ``B_REN``                       1         Port A only writes and port B only reads
``A_REN``, ``B_WEN``, ``B_DIN``            0
``A_BM``, ``B_BM``                         all 1     Every write is a whole 32-bit word
``A_DLY``, ``B_DLY``                       1         Required by the macro's datasheet
``A_BIST_*``, ``B_BIST_*``                 0         The block has no memory BIST controller
``A_DOUT``                                 open      Port A never reads
=========================================  ========  ==========================================

The SoC gets no BIST access to the macros. Decoding follows both buffers,
so a bit error in a macro shows as a corrected or uncorrectable codeword
in the counters and the log, like a DRAM error.

Hand-off views
--------------

``make views`` builds every view from the routed database, into
``build/iecc_checker/views``, and ``make views-check`` compares them with
the block. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``iecc_checker.gds``
     - Full layout, macros and cells included
   * - ``iecc_checker.lef``
     - Abstract: signal pins as above, VDD and VSS on TopMetal1, obstructions on Metal1 to Metal5 and TopMetal1 over the whole die, nothing on TopMetal2
   * - ``iecc_checker.v``
     - Netlist after routing, scan chains included, fill cells left out
   * - ``iecc_checker_slow.spef``
     - Parasitics at max RC (the nominal extraction with capacitance x1.12 and resistance at nominal, as the sign-off scales it)
   * - ``iecc_checker_fast.spef``
     - Parasitics at min RC (capacitance x0.88, resistance at nominal)
   * - ``iecc_checker_func.sdc``
     - Functional constraints as signed off, with the port delays written against the register nearest the extracted mean arrival
   * - ``iecc_checker_shift.sdc``
     - Shift constraints, written the same way
   * - ``iecc_checker_slow.lib``
     - Timing model at 1.08 V and 125 C, with the aging derate
   * - ``iecc_checker_fast.lib``
     - Timing model at 1.32 V and -40 C (macros at -55 C), with the aging derate
   * - ``iecc_checker_slow_early.lib``
     - Early timing model at 1.08 V and 125 C for hold, generated from the slow model (see *Early models*)
   * - ``iecc_checker_fast_early.lib``
     - Early timing model at 1.32 V and -40 C for hold, generated from the fast model

Each model is written in an OpenROAD session with its corner alone, from
``constraints/timing_model.sdc``, which leaves the clock port without a
driving cell and times the AXI4-Lite slave on core_clk. The early model of
a corner is built in a session of its own with the kit's libraries. The
mode SDCs reference internal register pins and suit timing with the
netlist and SPEF. ``make views-check`` of run 27 views compared 7,789
timing figures of the late and early models, besides the LEF's size,
supply and pin items, with no failure. The largest differences were
10.1 ps (slow) and 3.7 ps (fast) on setup and hold, 0.30% on
clock-to-output, 0.40% on insertion delay and 0.00% on the early
clock-to-output.

Open items
----------

Release 1.3 is the hand-off. The flow laid it out from RTL, not by an
ECO, with register map version 0x02 (``CE_THRESHOLD`` at 0x01C), and the
views and figures in this note are release 1.3's. Software reads
``INFO[15:8]`` to tell it from release 1.2, whose map version is 0x01.

The block is signed off by run 27's sign-off, and the clock-trunk layer
rule of the requirements, which the sign-off does not judge, is met: the
own clock report finds no trunk segment off Metal4 and Metal5, or below
0.40 um wide, beyond pin access at either corner. The verdict is SIGNOFF
PASS (see ``runs/signoff_record.rst``). Setup is met by 0.096 ns at the
slow corner (at the ``chk_req_addr[2]`` output) and hold by 0.028 ns at the
fast corner in both modes, and removal and recovery are met in both
modes. No pin is over the 0.6 ns slew limit (worst 0.564 ns at
``u_staging_buffer.g_slice[3].u_sram.u_macro/A_DIN[9]``), no net breaks an
antenna rule, every scan port has a buffer, and routing, DRC, LVS and
parasitics pass (run 27 sign-off).
``signoff/pending`` is empty. These items stay open, each with the run it
comes from.

- The east outputs keep the least margin of the block: ``chk_req_addr[2]``
  meets its 4.9 ns output budget by 0.096 ns at the slow corner (run 27
  sign-off), so the SoC budget on ``chk_req_*`` cannot be tightened.
- Hold at the fast corner is met by 0.028 ns, at the SRAM data input
  ``A_DIN[20]`` of check-line slice 2 (run 27 sign-off; run 23: 0.025 ns).
- The IR-drop check has not yet been fed through the SoC's TopMetal2
  straps (run 27).
- The models cover the functional mode only, and their setup arcs are an
  aged part's (see *Port timing*).
- The early models are generated by ``flow/early_liberty.py``, since
  ``write_timing_model`` in OpenROAD 26Q2 writes only the latest
  clock-to-output (see *Early models*).
- The block is larger than the requirements' estimate of about 32,000
  instances: synthesis gives 41,787 cells at a window depth of 40, the
  smallest accepted depth (run 27). The locked cell count of 64,000 is the
  ceiling that the size check applies, not a planned size.
- Two control mutants survive the testbench, 30 of 30 and 18 of 20 being
  caught (run 27 sign-off). By our reading neither changes a port, but
  that is not proven (the README gives the reasoning).
