Runs
====

One row for each flow run that decided something. WNS and TNS are setup at
the slow corner in func mode (ns), hold is the worst hold slack at the fast
corner (ns), overflow is the global-route overflow, area is the standard-cell
area at that stage (um2, without macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - 689c669
     - synthesis, placement (WINDOW_DEPTH 64)
     - -0.95
     - -116.0
     - not run
     - not run
     - not run
     - 870,000
     - 01_first_synthesis.rst
   * - 02
     - 5556468
     - placement (WINDOW_DEPTH 40)
     - -0.52
     - -87.1
     - not run
     - 0 (trial route)
     - not run
     - 763,051
     - 02_first_placement.rst
   * - 03
     - 401bd8e
     - placement with setup repair
     - +0.09
     - 0.0
     - not run
     - not run
     - not run
     - 763,392
     - 03_placement_repair.rst
   * - 04
     - f6ff887
     - placement, scan stitching (CI run)
     - +0.05
     - 0.0
     - not run
     - not run
     - not run
     - 765,925
     - 04_directory_timing.rst
   * - 05
     - ffd8cb6 (flow scripts of f6ff887)
     - clock tree, global route (stopped)
     - -0.23
     - -2.2
     - +0.08 (after 1,504 hold buffers)
     - not converged
     - not run
     - 765,925 (+1.3% at the tree)
     - 05_first_clock_tree.rst
   * - 06
     - 401bd8e RTL, flow scripts of f6ff887
     - clock tree, global route with repair
     - -1.66
     - -974
     - -0.20 (fast -0.18)
     - 0 (5 gcells 1 over in the last congestion report)
     - not run
     - not measured
     - 06_scripted_tree.rst
   * - 07
     - 3d55734 RTL, flow scripts of 6a65357
     - clock tree, global route (two cut settings, before repair)
     - -1.70 (tree: -0.50)
     - -359
     - -0.23 (tree: +0.08 after 1,500 hold buffers)
     - 0
     - not run
     - not measured
     - 07_tree_on_current_rtl.rst
   * - 08
     - RTL 3d53c58, flow 47e0a64
     - GDS, views, whole sign-off (``make signoff``)
     - -0.336
     - -5.05
     - -0.210 (fast, scan shift)
     - 0 at first route, 1 gcell after repair
     - 0 router violations; DRC see record
     - 1,159,200 (cells with repair and tree)
     - 08_first_full_pass.rst
   * - 09
     - RTL 3d53c58, flow a270fb8
     - GDS with the ECO stage, views, whole sign-off (``make signoff``)
     - -0.458
     - -4.89
     - -0.026 (fast, scan shift)
     - 0 at first route, 2 gcells after the second
     - 0 router violations; 245 clock nets open after the ECO (routing, LVS)
     - 1,166,490 (as run 08: finish-stage area less the macros)
     - 09_eco_on_extraction.rst
   * - 10
     - RTL 3d53c58, flow 740aa3e with e8eee95's global-route change
     - global route (trial: capture registers at their pins, fitted wire RC)
     - -1.765
     - -409.6
     - -0.279
     - 204
     - not run
     - not read
     - 10_capture_and_wire_rc.rst
   * - 11
     - RTL 0c6b3a2, flow dea2ec4 (own checks and sign-off at 6d38292)
     - GDS, views, own checks, whole sign-off (``make signoff``)
     - +0.174
     - 0.00
     - +0.039 (fast, func); removal in shift -0.018
     - 1 gcell after the second global route
     - 0 router violations, 0 DRC markers, LVS clean; 5 antenna nets
     - 1,190,544 (finish-stage area less the macros)
     - 11_channels_and_capture.rst
   * - 12
     - 528d73a (banded clock tree of cab6d41)
     - global route with repair (stopped on a missing congestion report)
     - -0.348
     - -1.6 (before repair: -1.697 and -500.6)
     - +0.080 (hold repair at global route)
     - 0
     - not run
     - not read
     - 12_banded_tree.rst
   * - 13
     - 6a44dc1 (RTL as run 11)
     - GDS, views, own checks, whole sign-off (``make signoff``)
     - +0.100
     - 0.00
     - +0.003 (fast, both modes); removal met
     - 1 gcell
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,193,667 (finish-stage area less the macros)
     - 13_macro_lead.rst
   * - 14
     - b223f6e, ECO at 4a4f3e7 (from run 13's tree database)
     - global route to whole sign-off (trunk cells held at global route)
     - +0.069
     - 0.00
     - +0.010 (fast, both modes); removal met
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,193,139 (finish-stage area less the macros)
     - 14_trunk_guides.rst
   * - 15
     - 3d64d93 (slew margin 40% at global route)
     - GDS, views, own checks, whole sign-off (``make signoff``)
     - +0.056
     - 0.00
     - -0.005 (fast, both modes, 2 macro data inputs)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,204,366 (finish-stage area less the macros)
     - 15_slew_margin_and_eco_view.rst
   * - 16
     - 80a1712 (ECO on the sign-off's view, held-net ECO route)
     - GDS, views, own checks, whole sign-off (``make signoff``): SIGNOFF PASS
     - +0.056
     - 0.00
     - +0.021 (fast, both modes); removal met
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,204,399 (finish-stage area less the macros)
     - 16_signoff_pass.rst
   * - 17
     - 260073d, then 36adc10 from global route (branch ``read-reset-slverr``)
     - GDS, views, own checks, whole sign-off (``make signoff``): SIGNOFF FAIL; ECO rejected
     - -0.176
     - -0.62
     - -0.011 (fast, shift mode, 5 ``csr_araddr`` paths)
     - 0
     - 0 router violations, LVS clean; sign-off DRC had not reported when recorded
     - not recorded
     - 17_read_slverr.rst
   * - 18
     - 18c0550, then 182a108 and dea1253 from the tree stage (branch ``read-reset-slverr``)
     - global route (verdict), detailed routing; stopped by a machine stop in its second antenna round
     - -0.354 (global route)
     - -1.5 (global route)
     - +0.080 (fast, global route)
     - 0
     - 0 router violations before the second antenna round
     - not recorded
     - 18_closure_read_slverr.rst
   * - 19
     - cffaa54 (branch ``read-reset-slverr``, flow of dea1253)
     - GDS, views, own checks, whole sign-off (``make signoff``): SIGNOFF FAIL; both functional ECO rounds rejected
     - -0.374
     - -0.85
     - +0.025 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,207,700 (sign-off cell area)
     - 19_closure_fresh_clone.rst
   * - 20
     - 5218fae in a clone of cffaa54 (branch ``read-pointer-slices``): to global route, then ``make signoff`` from detailed routing
     - GDS, views, own checks, whole sign-off: SIGNOFF PASS; ECO found nothing to repair
     - +0.047
     - 0.00
     - +0.054 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,198,800 (sign-off cell area)
     - 20_read_pointer_slices.rst
   * - 21
     - 61de084 (main), fresh clone
     - GDS, views, own checks, whole sign-off (``make signoff``): SIGNOFF PASS; ECO found nothing to repair; every stage line equal to run 20's
     - +0.047
     - 0.00
     - +0.054 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,198,800 (sign-off cell area)
     - 21_fresh_clone_of_main.rst
   * - 22
     - a1661d2 (fresh clone, to global route), then 0033f24 (work folder)
     - trunk-first route (``TRUNK_ROUTE=1``): trunk stage, global route, detailed route; stopped in the route stage's antenna repair (crash); 0 trunk segments off Metal4/Metal5
     - -0.158 (global route)
     - -1.2 (global route)
     - -0.051 (global route)
     - 0
     - 5 router markers
     - not measured
     - 22_trunk_first.rst
   * - 23
     - b596012 (main), fresh clone, ``TRUNK_ROUTE=1``
     - trunk-first route to GDS, views, own checks, whole sign-off (``make signoff``): SIGNOFF PASS; 0 trunk segments off Metal4/Metal5; skew 0.563 / 0.248 ns; ECO round 1 repaired hold (3 cells)
     - +0.049
     - 0.00
     - +0.025 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,198,545 (sign-off cell area)
     - 23_trunk_first_finish.rst
   * - 24
     - e0a5ec1 (main), fresh clone
     - release 1.2 rebuilt to GDS, views, own checks, whole sign-off: SIGNOFF PASS, figures equal to run 23's
     - +0.049
     - 0.00
     - +0.025 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,198,545 (sign-off cell area)
     - 24_ce_threshold_eco.rst
   * - 25
     - c2bd58a (main), fresh clone, later fast-forwarded to 19f2753 before the ECO part
     - release 1.2 again (SIGNOFF PASS, 28 passed, every own check passing), then the CE threshold ECO, which had not finished at landing; trial 5 of the ECO, finished without repair rounds: setup miss at ``IRQ_STATUS.CE``
     - +0.049 (block); -1.830 (ECO trial 5, before rounds)
     - 0.00 (block)
     - +0.025 (block); -0.013 (ECO trial 5)
     - 0
     - block clean; ECO trial 5: 1 router marker after its antenna step
     - 1,198,545 (block)
     - 24_ce_threshold_eco.rst
   * - 26
     - aabc931 (main), fresh clone
     - release 1.3 from RTL to GDS, views, own checks, whole sign-off: SIGNOFF FAIL, 27 passed, electrical (12 slew pins on one 2.3 mm net with nine diodes, which the ECO rounds held out of their repair)
     - -0.353 (global route); +0.096 (sign-off)
     - -3.5 (global route); 0.00
     - +0.028 (fast)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,193,200 (sign-off cell area)
     - 26_release_1_3.rst
   * - 27
     - run 26's build from the detailed route on, ECO rounds of 1e5dc7a, views and sign-off at 6a96307
     - ECO rounds with repeaters on the missing net, views, own checks, whole sign-off: SIGNOFF PASS, 28 passed; skew 0.538 / 0.224 ns, 0 trunk segments off Metal4/Metal5
     - +0.096
     - 0.00
     - +0.028 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,193,200 (sign-off cell area)
     - 26_release_1_3.rst
   * - 28
     - 6a96307 (main), fresh clone
     - release 1.3 rebuilt to GDS, views, own checks, whole sign-off: SIGNOFF PASS, 28 passed, figures equal to run 27's
     - +0.096
     - 0.00
     - +0.028 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers, LVS clean, 0 antenna nets
     - 1,193,200 (sign-off cell area)
     - 26_release_1_3.rst
