Run 09: ECO on the extraction, and sign-off
===========================================

``make views ROUTE_FORCE=1 THREADS=8`` and then ``make signoff
THREADS=8`` in a fresh clone, on the frozen RTL (commit 3d53c58), on a
replaced machine with an empty build folder. The clone was brought forward
with ``git pull`` when a stage's script was fixed, before that stage ran
again, so every stage ran from committed files. The flow figures below
come from flow commit a270fb8, which is also the commit of the sign-off.

Run 08's repairs after routing had read estimates only. We had taken the
finish stage's timing after ``extract_parasitics`` for a view without
coupling, but ``extract_parasitics`` does not annotate the timer at all
(on the flow scripts' gcd example the slack is identical before and
after it); only the SPEF read back gives the extracted view. This run adds
an ECO stage between detailed routing and finish that repairs on that view.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS, slow (ns)
     - Hold WNS (ns)
     - Notes
   * - Tree and repair, placement estimates
     - 285
     - not read
     - not read
     - 1,641 hold buffers
   * - Global route, before repair
     - 1,921 with repair
     - -1.505 / -241.7
     - +0.043 slow, -0.030 fast
     - no overflow
   * - Global route, after repair
     -
     - -0.701 / -3.5
     - +0.168 slow, -0.047 fast
     - 2 gcells over after the second global route
   * - Detailed route, 12 threads
     - 2,298 with antenna round
     - not read
     - not read
     - 0 violations; 88 antenna nets, 1 left
   * - ECO, before (SPEF, RC x1.11 slow, x0.89 fast)
     - 1,105 with extraction and route
     - -0.609 / -6.15
     - -0.094 slow, -0.179 fast
     - 284 slew and 27 capacitance violations
   * - ECO, after
     -
     - -0.595 / -9.61
     - +0.031 slow, -0.036 fast
     - 321 slew and 12 capacitance violations; 0 router violations, 0 antenna nets
   * - Finish, nominal SPEF
     - 115
     - -0.450
     - +0.060 slow, -0.055 fast
     - 0 unrouted nets, 0 antenna nets

Detailed-route violations fell by iteration from 28,016 to 6,073, 4,959,
126, 10, 8, 8 and 0; the antenna round then went 3,223, 146, 102, 1 and 0.
The ECO repaired 268 nets (151 buffers, 138 resized cells), resized 89
cells for setup and added 79 hold buffers, inserted a delay cell after
``core_rst_n`` for its removal check in shift, and legalized 448 cells
with the rest locked. Its incremental route rerouted 932 nets, from 6,704
violations to 0 in five iterations, and its antenna round took 19 nets to
none.

Three stops on the way
----------------------

- At global route, ``repair_design`` stopped with GRT-0183 (heap underflow
  in FastRoute's 3D maze route) on ``u_ordered_window.look_select[4]``,
  after resizing one of that net's loads. The same database gave the same
  stop three times. Closing the incremental route after the error failed
  with GRT-0229 (edge usage 65535). The repair steps now run on
  global-route parasitics outside an incremental route, as the stock flow
  does, and that net and its cells are held untouched and fixed in place
  during the repair at that stage.
- After antenna repair at global route, ``estimate_parasitics
  -global_routing`` found no routes (EST-0005), with jumpers allowed and
  again with diodes only. The stage now routes globally again in that
  case, which gave the 2 gcells of overflow above and left the 88 antenna
  nets to the detailed router's round.
- Run 08's ECO had stopped on DRT-1010. ``signoff help layout`` notes that
  ``extract_parasitics`` drops the router's patches from the wires, and
  run 08's ECO extracted and routed in one session. The ECO now extracts
  in a session that saves nothing; its check for wires that run neither
  across nor along found none, and the incremental route ended without
  router violations (but see the open clock nets below).

What the ECO did not fix
------------------------

The ECO cleared hold at the slow corner and left 36 ps at the fast one,
but setup and slew stayed where they were. The resizer has no estimate
for the nets it creates when the timer reads SPEF (EST-0027: it falls back
to wire-load models, which this kit leaves empty), so it buffers as if the
new nets had no wire. The incremental route then ran some of them far
longer than a placement estimate would: the net of the ECO's repeater
``wire28717`` has 78 fF by placement estimate and 279 fF extracted, and
drives 1.81 ns of slew. Nets that the first route made did not show this:
``fanout7100``'s net has 57 fF estimated and 62 fF extracted, and its 1.37
ns of slew comes from the chain above it. A second round on the ECO's
extraction with ``estimate_parasitics -placement`` ahead of the SPEF
stopped in ``repair_timing`` with GRT-0703, since the resizer then switches
to the global router's routes, which the ECO's nets lack.

Worst setup endpoints after the ECO (slow, RC x1.11)::

   cb_write_data[12]_reg/D                    -0.59
   u_control_regs.read_data_q[2]_reg/D        -0.49
   check_line_words[12]_reg/D                 -0.43
   u_request_tracker.r1_upper_check[23]_reg/D -0.40

Clock nets opened by the ECO
----------------------------

The sign-off found 245 clock nets of the tree open: routing and LVS list
them, the extraction has them in two pieces (parasitics), and DRC finds
220 Metal4 and 359 Metal5 minimum-area markers and one Metal4 spacing
marker on them. None of them was open in the extraction of the routed
database before the ECO; all 245 are open in the ECO's own extraction
after its route. No cell on these nets was new, moved or resized, so the
ECO did not delete their wires: the incremental detailed route ripped up
and rerouted parts of them itself, on Metal2 and Metal3 too (the own clock
report counts 192 trunk segments off Metal4 and Metal5 after detailed
routing and 554 after the ECO), and reported no violation::

   lvs      fail opens: 245 opens: clock_level_4_2_clock is in 2 pieces, ...
   routing  fail opens: 245 of 61902 signal nets open: clock_gate_74_clock
            (clock_gate_74/X on Metal1 ... does not reach clock_gate_74_leaf_0_pad_0/A), ...

The sign-off of run 09
----------------------

``make signoff`` with ``signoff run -j 8``; the record is
``runs/signoff_record.rst``. It names commit a270fb8 "with uncommitted
changes": the only change was ``runs/signoff.csv``, which ``signoff
--record`` had just written.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, structure, placement, crossings, equiv, rtl, bench,
       gatesim, coverage, mutants, corners, clocks, sdc, constrained,
       exceptions, macros, grid, power, ir
     - pass (coverage 99.7% lines, 99.3% branches; mutants 28 of 30 and
       18 of 20; power 77.3 mW; drop 0.11%)
   * - slack
     - open: setup -0.458 ns (slow, 35 endpoints, TNS -4.89 ns); hold
       -0.026 ns (fast, 2 endpoints); ``lite_rst_n`` in shift -14.4 ns
   * - electrical
     - open: 307 slew misses at the slow corner up to 1.84 ns; B_DOUT up
       to 332.6 fF of 64 fF; B_MEN and B_ADDR up to 0.61 ns of 0.38 ns at
       the fast corner
   * - parasitics, routing, lvs, drc
     - fail: the 245 open clock nets and their 580 DRC markers
   * - antenna
     - fail only on its pending row, which no longer had a miss under it
       and is removed
   * - lock, frozen, rebuilt, levels
     - not applicable (the clone sees no lock folder)

Own checks: scan shift through all eight chains of the final netlist and
the four-state check pass, and the floorplan check passes on the final
database. The clock report fails on skew and on trunk layers, but reads
the open tree.

After the run
-------------

- ``lite_rst_n`` in shift: the shift SDC added the tester's 20 ns input
  delay to the 7.52 ns bound of this asynchronous input. Commit 2001dfe
  leaves its input delay out. ``signoff run --only slack,sdc,constrained``
  on run 09's database with that SDC passes sdc and constrained, and slack
  then lists no shift setup miss (setup func -0.458 ns and the two hold
  hops remain).
- Non-default rule: the same ECO script with the tree's rule taken off
  before its route, run on run 09's routed database, made the same 448
  changes and left 13 clock nets open in its own extraction instead of
  245 (setup -0.557 ns, hold -0.069 ns fast, 303 slew misses). The flow
  now does this. Routing the whole design globally again before the
  ECO's detailed route as well left 10 open and setup at -0.722 ns, so it
  was not kept. Neither layout went through finish or the sign-off.
- A second ECO round on the ECO's own extraction, with ``estimate_parasitics
  -placement`` ahead of the SPEF, stopped in ``repair_timing`` with
  GRT-0703 (see above); without it, the round was stopped unfinished to
  free the machine for the runs above.

Next: keep the incremental route off the tree's nets (or replace the
incremental route of the ECO), give the resizer an estimate for the nets
it creates, and judge both on the ECO's own extraction before finish.
