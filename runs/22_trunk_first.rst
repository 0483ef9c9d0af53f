Run 22: the clock trunk routed ahead of the rest (``TRUNK_ROUTE=1``)
====================================================================

The fifth attempt on the clock-trunk layer rule. Run 21's own clock report
finds 222 trunk segments off Metal4 and Metal5 beyond pin access (201 on
Metal3, 21 on Metal2). About half join a clock gate's GCLK pin to the
``sg13g2_buf_16`` placed against its right side, whose A pin lies at the
far end of the cell (11.2 to 11.6 um on Metal3). The rest are close trunk
pins that the detailed router joins on Metal2 and Metal3, because it
treats a guide's layer as a cost only.

What changed
------------

With ``TRUNK_ROUTE=1`` a new stage, ``4_4_trunk`` (``flow/trunk.tcl``),
runs after the tree stage and its shift-mode hold repair:

- Every trunk cell whose input comes within 3 um of its driver when the
  cell is mirrored about its own axis is mirrored in place (122 cells, 85
  of them gate buffers, 11.58 to 1.88 um). The footprint and rails stay,
  so nothing moves. Every cell on a trunk net is then fixed (``FIRM``)
  to the end of the flow.
- The trunk alone is routed in a session on a DEF of the database
  (``flow/eco_route.tcl``), with every other net special and unrouted, and
  Metal2 and Metal3 closed by obstructions outside a window at each trunk
  pin. A window spans the pin's row band and reaches two Metal4 pitches
  past the pin. With one pitch the router left 757 spacing markers at the
  window edges and stopped at 690. The wires are written back into the
  database op for op (``flow/wire_splice.tcl``).
- A net can drop into another net's window, so nets still off Metal4 and
  Metal5 beyond pin access (13 after the first route) are routed again
  with windows at their own pins only, the rest of the trunk held.
- The trunk is extracted in a session of its own and merged into the leaf
  nets' placement estimates (``flow/merge_spef.py``, since ``read_spef``
  drops every estimate). Leaf drivers more than 0.1 ns before the median
  get pad buffers (228), which are legalized, and the 341 nets they split
  are routed again.
- Antennas are checked on the routed trunk, and each input in breach gets
  a diode, for three rounds.
- The global-route and detailed-route stages hold the trunk. The detailed
  route runs in a DEF session in which the trunk nets are special wiring,
  along the global route's guides (``read_guides``), and only diodes on
  non-trunk nets are kept. Each stage compares every trunk net's pins and
  wire with its state at the start and stops on any difference.

``scripts/clock_report.tcl`` has a trunk scope (``make clock-report-trunk``)
for a database with only the trunk routed. The full report is unchanged
and still fails on a rebuild of run 21's final database with 222 segments
(slow corner, exit 1).

How it was run
--------------

``make signoff THREADS=8 TRUNK_ROUTE=1`` in a fresh clone of a1661d2. Every
stage to the tree gave run 21's lines (east branch of 11 stages at 1.570
to 1.594 ns, 1,662 and 93 hold buffers). The trunk stage gave::

    Trunk route (route, session 1): 2712 nets routed with every other net held out, 10242 obstructions on Metal2 and Metal3, 0 DRC violations, 131 s
    Layer check (route, round 1): 13 trunk nets off Metal4 and Metal5 beyond pin access
    Layer check (route, round 2): 3 trunk nets off Metal4 and Metal5 beyond pin access
    Leaf drivers on the routed trunk: 1.553 to 1.949 ns, median 1.719 ns
    Pad buffers added on the routed trunk: 228
    Layer check (pads, round 1): 0 trunk nets off Metal4 and Metal5 beyond pin access
    Antenna round 1: 19 nets over the ratio, 19 diodes on 19 trunk nets
    Antenna round 2: 5 nets over the ratio, 5 diodes on 5 trunk nets
    Antenna round 3: 2 nets over the ratio, 2 diodes on 2 trunk nets
    Trunk stage: 2940 nets, 122 cells mirrored, 228 pads, 1 DRC violations, 2 antenna nets, 0 nets off Metal4 and Metal5 beyond pin access

The global-route stage then stopped on its own trunk check::

    Trunk held: 3 new diodes on trunk nets taken out, 593 trunk nets changed
    Error: the global-route stage changed 593 trunk nets

The incremental route after each repair step destroys the wires of the
nets on every cell that the step touched, here the GCLK nets of 593 clock
gates, although no trunk cell moves. The fix writes the trunk's wires out
at the start of the stage and back after the last step, and does the same
around the detailed route's antenna repair. The rest of the run was made
in a work folder with that fix, from the same tree-stage database (a
rebuild of run 21, whose stage lines are equal), with the stages' own
thread counts, so the trunk stage repeated the clean run's lines above.

The global route (621 s) held the trunk after the fix::

    Global route, before repair: setup WNS -1.161 ns, TNS -193.3 ns, hold WNS 0.166 ns (slow) 0.036 ns (fast)
    Trunk held: 3 new diodes on trunk nets taken out, 593 trunk wires written back, 0 trunk nets changed
    Global route: overflow 0, setup WNS -0.158 ns, TNS -1.2 ns, hold WNS -0.071 ns (slow) -0.051 ns (fast), trunk guides off Metal4 and Metal5 0

Its verdict is a fail (setup under +0.10 ns, and hold missed by up to
0.05 ns at four SRAM ``A_DIN`` pins of slice 3), which ``make signoff``
routes on regardless. The detailed route of the 59,768 other nets around
the held trunk took 4,167 s and ended with 5 Metal2 spacing markers,
each between a data net and a trunk via stack at a pin (``5_route_signals_drc.rpt``)::

    Detailed-route violations by iteration: 23061, 9073, 7546, 218, 47, 5, then 5 to the 64th
    Held-trunk route (signals): 59768 nets routed around the trunk, 5 DRC violations, 4167 s

The first antenna round then crashed in ``repair_antennas`` (signal 11 in
``grt::RepairAntennas::setDiodeLoc``), on 39 nets over the ratio, 37 data
nets and the trunk stage's two. The stage saved nothing, so the routed
wires that the session wrote were spliced into the global route's
database by hand (``5_2_route_unrepaired``) and the full clock report was
run on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (final database)
     - Run 22, trunk stage (trunk scope)
     - Run 22, detailed route before antenna repair
   * - Trunk segments off Metal4/Metal5 beyond pin access
     - 222 (201 Metal3, 21 Metal2)
     - 0
     - 0
   * - Trunk pin access on Metal2 / Metal3 (um)
     - 10,460.6 / 9,564.1
     - 6,413.2 / 3,742.9
     - 6,413.2 / 3,742.9
   * - Open tree nets
     - 0
     - 0
     - 0
   * - Insertion, slow: earliest / mean / latest (ns)
     - 1.518 / 1.830 / 2.094
     - 1.452 / 1.729 / 1.951
     - 1.515 / 1.831 / 2.086
   * - Skew, slow / fast (ns)
     - 0.577 / 0.248
     - 0.499 / 0.204
     - 0.571 / 0.251
   * - Latest insertion, fast (ns)
     - 0.937
     - 0.885
     - 0.938
   * - East output registers, slow (ns)
     - 1.518 to 1.541
     - 1.496 to 1.520
     - 1.515 to 1.539
   * - Setup WNS / hold WNS at global route (ns)
     - -0.118 / +0.068 (fast)
     - not timed
     - -0.158 / -0.071 (slow), -0.051 (fast)
   * - Setup WNS / hold WNS after routing, extracted (ns)
     - +0.047 (sign-off) / +0.054 (fast, sign-off)
     - not timed
     - +0.012 (slow) / -0.040 (slow), -0.073 (fast), before any ECO
   * - Router markers
     - 0
     - 1 (trunk wire against a window obstruction only)
     - 5 (data net against a trunk via stack)
   * - Antenna nets (OpenROAD's check)
     - 0
     - 2
     - 39 (2 trunk, 37 data, before repair)
   * - Power, DRC, LVS, sign-off
     - 78.87 mW, clean, SIGNOFF PASS
     - not run
     - not run

The routed timing of run 22 comes from a session on
``5_2_route_unrepaired`` with the kit's libraries and the extraction
scaled as the sign-off scales it, the view that the stages before the ECO
read (a little pessimistic against the sign-off's libraries). Setup is
met, the worst path reg-to-reg into ``chk_req_addr[9]_reg``; hold misses
by up to 0.073 ns at four SRAM ``B_ADDR`` and ``A_DIN`` pins, which the
ECO's hold rounds would have to repair.

The trunk-scope figures time the leaf nets on placement estimates. The
same scope on a rebuild of run 21's final database reads 1.517 / 1.829 /
2.092 ns and a skew of 0.575 ns (slow) and 0.249 ns (fast), within 3 ps
of the full report, so the trunk stage's tree is about 0.1 ns faster than
run 21's before the signal route. After the signal route the full report
reads run 21's figures within 8 ps, with every trunk segment on Metal4
and Metal5 beyond pin access (``runs/22_clock_report.txt``).

Cause of what failed
--------------------

- The two antenna nets (``clock_level_5_1_clock`` and
  ``clock_level_3_32_clock``, Metal4 ratios of 345 and 1,731 against 200
  at a clock gate's CLK pin) kept their breach through three diodes each.
  The diodes were joined to the net over Metal5, away from the gate's
  Metal4. A trial that placed the diode in the row beside the gate failed
  the placement check on padding and cleared neither net, so it was not
  kept.
- The one trunk-stage marker is a spacing between a trunk wire and a
  window obstruction, which exists only in the route's session; the
  stage counts it as a violation all the same.
- The five markers of the signal route lie where a data net passes a
  trunk via stack that it may not move. They need the data nets routed
  again in a session of their own, as the ECO does for its markers; that
  is not written yet.
- ``repair_antennas`` crashes in this stage's database, where the routed
  wires were written back by the splice. It ran without fault in run 21's
  route stage, where the router wrote the wires itself.

Not run
-------

The ECO, fill, views and the sign-off were not run on this attempt, so
the sign-off's timing, DRC, LVS, antennas and power are not measured. The release stays 1.1. ``TRUNK_ROUTE`` stays off by default, so
``make signoff`` builds release 1.1's block.

The attempt is recorded as a miss. It met the layer rule on the routed
trunk but did not reach a routed database that the ECO and the sign-off
could judge. The next run needs the route stage's markers routed again
in a session of their own, an antenna repair that does not crash on the
spliced wires, and diodes that join the two gates' Metal4, for instance
by a Metal4-only window at the gate pin for those nets.
