Run 08: first full pass to GDS and sign-off
===========================================

``make signoff THREADS=8`` in a fresh clone, on the frozen RTL (commit
3d53c58) with the bench of de7fb70. The clone was brought forward with
``git pull`` when a later stage's script was fixed, before that stage
started, so every stage ran from committed files; stages whose inputs had
not changed were not run again. The last commit of the run is 47e0a64. The sign-off ran in the clone with
``-j 12`` instead of the Makefile's ``-j $(THREADS)``, to finish sooner;
the steps were otherwise those of the ``signoff`` target.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS, slow (ns)
     - Hold WNS (ns)
     - Notes
   * - Placement, ideal clocks
     - about 700
     - +0.203 / 0.0
     - not measured
     - 172 port registers moved to their pins
   * - Tree and repair, placement estimates
     - 439
     - -0.034 / -0.1 (tree alone -0.375)
     - +0.080
     - 1,641 hold buffers
   * - Global route, before repair
     - 1,930 with repair
     - -1.662 / -368
     - +0.058 slow, -0.033 fast
     - no overflow, 6 minutes of routing
   * - Global route, after repair
     -
     - -0.707 / -27.6
     - +0.048 slow, -0.143 fast
     - 1 gcell over after antenna repair
   * - Detailed route
     - 4,464 with antenna round
     - not measured
     - not measured
     - 0 violations, 25 antenna nets, 1 left
   * - Finish, extracted parasitics (SPEF)
     - about 200
     - -0.213
     - -0.089 slow, -0.250 fast
     - 194 slew misses up to 1.84 ns

Detailed-route violations fell by iteration from 27,183 to 6,040,
4,758, 63, 14, 13, 13 and 0, and the antenna round routed 25 nets again.
The cuts of run 07 kept Metal2 full enough that most violations were
Metal2 spacing and shorts, and they cleared in eight iterations::

   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     2121     27     38     33
   Short             2096    184    140    118

Sign-off found what the flow's own reports hid:

- The tree script named each buffer's output net after the buffer. A
  netlist cannot hold both, so the sign-off's netlist reader stopped, and
  in the SPEF 4,419 nets carried no parasitics. Commit 47e0a64 renames
  those nets in the finish stage, which changes no geometry, and the
  sign-off below ran on the renamed database.
- Annotated directly, the extraction shows a worst slew of 0.31 ns and
  setup +0.40 ns; read back from its SPEF, as the sign-off reads it, the
  same extraction gives 186 slew misses up to 1.84 ns and setup -0.21 ns.
  The flow's repairs after routing used the first view.
- The macro pins' own limits bind: B_DOUT drives up to 95 fF against
  64 fF, and A_ADDR sees up to 1.19 ns against 0.476 ns at the typical
  corner and 0.38 ns at the fast one.

An ECO stage (repair on the SPEF view, incremental route) was tried three
times on this database and taken out again. Its repair found 112 slew, 24
capacitance and 4 fanout misses, took setup from -0.213 to -0.090 ns and
added 144 hold buffers, but the incremental detailed route stopped on
DRT-1010: the first route reaches off-grid port and macro pins with
segments that the router cannot read back. With those nets routed afresh,
the first iteration ended with 702,951 violations and was stopped.

The sign-off of run 08, on the renamed database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, placement, grid, equiv, bench, macros, coverage,
       parasitics, corners, gatesim, power, ir, exceptions, clocks, sdc,
       routing, rtl, mutants, lvs
     - pass
   * - drc
     - clean (the kit's decks find nothing, macros as black boxes, density not checked)
   * - slack
     - fail: setup -0.336 ns (slow, 36 endpoints, TNS -5.05 ns), output
       ``req_ready`` -0.157 ns, hold -0.210 ns (fast), -0.183 ns (typical),
       -0.096 ns (slow) on scan-shift hops into the window, removal of
       ``core_rst_n`` in shift -0.052 ns
   * - electrical
     - fail: 275 pins over 0.6 ns (slow, up to 2.05 ns), macro B_DOUT up to
       95 fF of 64 fF, A_ADDR up to 1.19 ns of 0.476 ns (typical)
   * - antenna
     - fail: one net, ratio 247 of 200
   * - structure
     - fail: three constant response bits and 16 unread inputs not listed
   * - crossings
     - fail: the two reset inputs not listed
   * - constrained
     - fail: ``lite_rst_n`` in shift timed for setup with its hold cut
   * - lock, frozen, rebuilt, levels
     - not applicable (the clone sees no lock folder; nothing frozen,
       rebuilt or hardened below)

Power on the workload run is 78.2 mW at the typical corner, and the static
drop 1.4 mV (0.11%) on each rail when fed over all TopMetal1 pins. The
structure, crossings and constrained misses were configuration. The
entries were committed after the run, and on the same database ``--only
crossings,constrained`` at commit 7153d6f and ``--only structure`` at
400cf80 pass. The shift bound on ``lite_rst_n`` was then lowered to the
7.52 ns limit of maximum delays, and the early sign-off of the stitched
database passes sdc and constrained at 357591c. The other misses stand in
``signoff/pending``.

The own clock report on the routed database, extracted, fails::

   Trunk wiring by layer and width (um of wire)
     Metal2      0.20  VIOLATION        875.0
     Metal3      0.20  VIOLATION       1463.0
     Metal4      0.40  trunk         106478.3
     Metal5      0.40  trunk         143190.5
   Late arrival:  earliest 1.511 ns, mean 1.950 ns, latest 2.468 ns, skew 0.957 ns
   Flop mean 1.951 ns; macro clock pins lead it by 0.146 to 0.346 ns
   East output registers (35): 1.511 to 1.543 ns
   FAIL: 203 trunk segments lie off Metal4 and Metal5 or below 0.40 um beyond pin access
   FAIL: skew 0.957 ns is over 0.6 ns

The earliest sinks are the east output registers on their own branch,
built for 1.45 to 1.60 ns at placement estimates, and the latest about 130
flops behind deep clock gates at 2.2 to 2.47 ns. The sign-off's clock
check, which measures the skew at port registers against their mean,
passes. Of the trunk wiring, 2.3 mm runs at single width on Metal2 and
Metal3, 57 segments of it on one net (``clock_level_4_6``).
