Release notes for iecc_checker (draft)
======================================

``iecc_checker`` is the inline-ECC read checker of one LPDDR4 x16 channel,
a hard block on IHP SG13G2 at 133 MHz with eight two-port 256x32 SRAM
macros. This release hands over its layout and views for integration.
How to connect and time the block is in *Integration notes for
iecc_checker*.

This is a draft, and the block is not signed off. Its figures come from
run 11 (runs/11), the last full run, with its sign-off, and from the views
that ``make views`` wrote from run 11's routed database ("run 11 views").
A figure that run 11 has not produced is run 09's (runs/09) and says so.
Run 11's sign-off gave SIGNOFF FAIL (see ``runs/signoff_record.rst``).
Every figure below will be replaced by that of the run that is signed
off.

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
     - Die 2,146.56 x 1,447.74 um (3.108 mm2), 61,808 placed cells and eight
       macros; no DRC marker, no LVS open or short
     - run 11, sign-off
   * - ``iecc_checker.lef``
     - 517 signal pins: 199 east and 189 west on Metal3, 129 south on
       Metal2; VDD and VSS as 30 TopMetal1 stripes each; obstructions on
       Metal1 to Metal5 and TopMetal1 over the whole die; no TopMetal2
     - run 11 views
   * - ``iecc_checker.v``
     - Netlist after routing with 9,825 scan flops in eight chains of
       1,228 or 1,229; fill cells left out
     - run 11
   * - ``iecc_checker_slow.spef``
     - 62,029 nets, 836.7 pF in all, at max RC (nominal x 1.11)
     - run 11 views
   * - ``iecc_checker_fast.spef``
     - 62,029 nets, 670.8 pF in all, at min RC (nominal x 0.89)
     - run 11 views
   * - ``iecc_checker_func.sdc``
     - core_clk 7.52 ns and lite_clk 15.04 ns, propagated; 562 input and
       464 output delays against the register nearest the mean arrival;
       derates, transition limits, drive and load as signed off
     - run 11 views
   * - ``iecc_checker_shift.sdc``
     - scan_clk 40 ns on ``core_clk``; every port at 20 ns against it
     - run 11 views
   * - ``iecc_checker_slow.lib``
     - 1.08 V, 125 C, aging derate; 266 setup, 264 hold and 221
       clock-to-output arcs; clock tree path 1.147 to 1.838 ns
     - run 11 views
   * - ``iecc_checker_fast.lib``
     - 1.32 V, -40 C with the macros' -55 C view, aging derate; the same
       arcs; clock tree path 0.511 to 0.829 ns
     - run 11 views

The ``area`` of the Liberty cell is the sum of its cell areas
(2,831,241 um2 in run 11 views), not its footprint, which the LEF gives.

Checks on the views
-------------------

``make views-check`` times the routed database at each corner with the
kit's libraries and the aging derate, and compares the views with it. On
run 11 views it compared 3,895 figures and found no failure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figures
     - Largest difference, slow
     - Largest difference, fast
   * - Setup and hold at 266 inputs, rise and fall
     - 7.5 ps
     - 3.5 ps
   * - Clock to output at 221 outputs, rise and fall
     - 10.9 ps, 0.36% at most
     - 4.3 ps, 0.34% at most
   * - Insertion delay, earliest and latest
     - 7.8 ps, 0.67% at most
     - 3.5 ps, 0.60% at most
   * - Output load, pin capacitance and 15 fF
     - 0.05 fF
     - 0.05 fF
   * - LEF pins against the database
     - 517 signal pins and both supplies equal, each on its edge
     -
   * - SPEF, slow over fast capacitance
     - 1.24719, as 1.11 / 0.89
     -

``make views-check-bad`` scales the clock-to-output arc of ``axi_rvalid``
in a copy of the slow model by 5%, and the check fails on it as it
should (2.658 ns in the copy against 2.527 ns in the block, +5.18%, on
run 09 views). It was not run on run 11 views.

The views that run 09's own flow wrote fail the same check: their
models were written at nominal RC (insertion delay 4 to 5% low at the
slow corner and 5 to 8% high at the fast one), their data inputs had no
driving cell, and the ``csr_*`` ports had no arcs at all, since the
control port's generated clock hid them. This release writes the models
at each corner's RC, from an SDC that leaves only the clock port
undriven and times the AXI4-Lite slave on core_clk.

Open items
----------

The block is not signed off. Run 11's sign-off gave SIGNOFF FAIL (see
``runs/signoff_record.rst``), and each miss stands in ``signoff/pending``.
The items below name the run they stand against.

- Removal of ``core_rst_n`` at the reset synchronizer misses by 0.018 ns
  in shift mode at the fast corner on two endpoints. Setup (+0.174 ns,
  slow) and functional hold (+0.039 ns, fast) are met (run 11 sign-off).
- 19 pins are over the 0.6 ns slew limit, up to 0.688 ns, and five scan
  ports meet logic with no buffer between (run 11 sign-off).
- Five nets break an antenna rule (run 11 sign-off).
- The ECO stage handed the routed database on unchanged, because its
  incremental route opened six clock nets, so it repaired none of the
  above (run 11).
- Routing, DRC, LVS and parasitics found no fault on run 11's layout, but
  fail while ``signoff/pending`` keeps run 09's rows for them.
- Clock skew is 0.674 ns against 0.6 ns, and the macro clock pins arrive
  up to 0.457 ns before the flop mean (run 11 clock report, slow corner).
- 266 clock-trunk segments lie off Metal4 and Metal5, or below 0.40 um
  wide, beyond pin access (run 11 clock report).
- The floorplan check stopped with a script error at its routing-layer
  step in run 11. Fixed after the run, it passes on run 11's final
  database, with no wire above Metal5.
- The IR drop of 0.092% (run 11 sign-off) was measured with every
  TopMetal1 pin held at the supply, not through the SoC's TopMetal2
  straps. The block keeps 0.5% of the 2% and the SoC 1.5%.
- Each model gives only the latest clock-to-output of a port, up to
  0.802 ns later than the earliest at the slow corner (run 11 views).
- The models are of the functional mode only.
- The locked planned size of 64,000 cells differs from the requirements'
  estimate of about 32,000 instances (41,601 cells at synthesis, run 11).
- Two control mutants survive the testbench (run 11 sign-off).
- Design-review row 23 asks that a control read accepted just before
  ``core_rst_n`` falls end with SLVERR. The block answers it with OKAY and
  the values taken before the reset.
