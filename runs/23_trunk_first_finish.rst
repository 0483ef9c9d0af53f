Run 23: the trunk-first route finished (``TRUNK_ROUTE=1``)
==========================================================

Run 22 met the clock-trunk layer rule on a routed block but stopped
before the ECO and the sign-off, on four failures. Run 23 fixes each at
its cause and takes the trunk-first database through the rest of the
flow. The trunk stage, the held trunk and the clock report's definitions
of a trunk net and of pin access are as in run 22.

What changed (commit 61ee0d2)
-----------------------------

Each fix was first judged on run 22's saved databases, then at its own
stage of this run.

1. **Antenna breach on two trunk nets.** In run 22 each diode was placed
   beside its gate and the net was routed again. The router joined the
   diodes to the net over Metal5, while the gate of
   ``clock_level_5_1_clock`` sat at the top of a 342 um Metal4 run
   (x = 354.72 um, y = 914.1 to 1,256.8 um) whose only way to the diodes
   was a Via4 at y = 1,255.7 um: while Metal4 is etched the gate's island
   is the whole run, so the three diodes could not help
   (``clock_level_3_32_clock`` likewise, diodes 7 um from its gate on
   Metal5). Now each trunk pin over 90% of its antenna ratio on any layer
   (the 10% margin that the flow's ``repair_antennas -ratio_margin 10``
   keeps) gets a diode under a Metal4 wire of its own island: the stage
   traces the metal on Metal1 to Metal4 joined to the pin, finds a free
   site in a row that the island's upright Metal4 crosses, and writes the
   via stack itself (Via1 on the diode's pin, 0.6 um of Metal2, Via2,
   0.52 to 0.96 um of Metal3, Via3 onto the island), clear by 0.25 um of
   every other trunk net's Metal2 and Metal3. No net is routed again.
   Where no site is free, the diode takes the place of unfixed cells
   under it, and the detailed placer moves them aside with only the
   cells within 15 um of a new diode free to move. On run 22's trunk
   database the step left 0 antenna nets and one pin at 94% of its ratio
   with no free site. The first trunk stage of this run, without the
   fallback, stopped on its own verdict with one net over the ratio
   (``clock_gate_289_leaf_40_pad_0/A``, 103%): its island, 108 um of
   Metal4 in the west logic column, had 644 candidate sites within 6 um,
   all taken.
2. **The route stage's antenna repair crashed.** ``repair_antennas``
   names its diodes ``ANTENNA_<n>`` from the lowest free number and gets
   a null instance back when the next number is taken, on which
   ``setDiodeLoc`` crashes (``odb::dbInst::getBBox`` in the stack). Run
   22's global-route stage had taken out three diodes that it put on held
   trunk nets, leaving ``ANTENNA_184``, ``_202`` and ``_205`` free among
   204 diodes numbered up to 207. The smallest case is run 22's route
   database before its antenna repair (``5_2_route_unrepaired``) and one
   command::

       repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only

   As saved: ``antenna nets before: 39``, ``[INFO GRT-0012] Found 39
   antenna violations.``, ``Signal 11 received``. With the diodes
   numbered again from 1 without a gap: ``[INFO GRT-0015] Inserted 85
   diodes.`` and no fault. The splice was not at fault. The trunk-first
   stages and the ECO now renumber the diodes after any diode is taken
   out (``renumber_diodes`` in ``flow/setup.tcl``).
3. **Five Metal2 markers against trunk via stacks.** Each lies where a
   data net's via on a neighbouring cell's pin faces a trunk pin-access
   stub 0.28 um away (for example ``clock_gate_490_pad_0_clock`` at x =
   157.82 to 158.02 um and ``net20832`` at 158.30 um, against a minimum
   of 0.21 um), with the marker starting 0.10 um beyond the stub's real
   end. The route session holds the trunk as special wiring, and the
   router reads a special wire as a path that it extends by half its
   width at both ends. check_drc on run 22's saved route database finds
   none of the five with the trunk as regular wiring, all five with the
   trunk held as the session held it, and none with each held segment
   stored half a width short at both ends (the same three checks gave 0,
   5 and 0 such markers). ``flow/eco_route.tcl`` now stores the held
   segments so; the ECO's sessions use the same code.
4. **The trunk stage's verdict counted a session-only marker.** The
   stage is now judged by check_drc on its saved database, with no
   obstruction and the trunk as the only wiring
   (``flow/trunk_check.tcl``), and hands its database on only when that
   check, the antenna check and the layer check pass. A marker of one
   net whose box lies wholly in that net's own metal on the layer is
   listed apart and not counted: check_drc reports such markers where a
   wide trunk wire meets its own jogs, 10 on run 22's trunk stage and 3
   on run 21's routed block, which passed the sign-off's DRC. ``make
   trunk-check-bad`` adds a Metal4 wire of one trunk net 0.1 um beside
   another's and the check counts it (``markers: 1``).

The ECO also writes every clock net's wires out before its repair and
back after its incremental global route and its antenna repair, except
for nets that it changed, since the global-route stage's incremental
route had destroyed 593 trunk wires in run 22.

The route stage, first attempt
------------------------------

In the work folder, with commit 61ee0d2's
flow. The global route and the signal route gave::

    Global route: overflow 0, setup WNS -0.158 ns, TNS -0.6 ns, hold WNS 0.153 ns (slow) 0.080 ns (fast), trunk guides off Metal4 and Metal5 0
    Trunk held: 0 new diodes on trunk nets taken out, 592 trunk wires written back, 0 trunk nets changed
    Detailed-route violations by iteration: 23576, 9036, 7850, 364, 41, 2, 2, 0
    Held-trunk route (signals): 59768 nets routed around the trunk, 0 DRC violations, 1122 s

(run 22: 5 markers from the 6th to the 64th iteration, 4,167 s). The
antenna repair ran three rounds without a fault (``Diodes renumbered
before the antenna repair: 0``; 36, 3 and 2 nets took diodes, 0 markers),
but two input nets stayed over the Metal3 ratio: ``req_addr[12]`` (212)
and ``req_addr[13]`` (275). Each runs 110 um on Metal3 from its port on
the west edge to a hold gate at x = 113 um, through rows of scan flops
with no free site (three rows near the wire hold 93.4 to 94.8 um of cells
in 94.84 um). ``repair_antennas`` put each round's diode tens of um away,
where the router joined it over Metal4 and Metal5, and the round routed
the net afresh on a new path. The ECO's antenna round did the same. The
fix (commit b596012): the route stage's and the ECO's antenna rounds
keep the nets' wires and the router only joins the new diode; a pin
still over the ratio on Metal2 or Metal3 gets a diode under a wire of its
own island with a written stack where a site is free
(``flow/island_diode.tcl``, 3,357 candidate sites within 12 um, all taken,
for these two); and a net still over it is routed again with Metal2 and
Metal3 closed between its port and its gate, outside windows of 2 um
around every pin of the nets routed with it. On the first attempt's
route database that took both nets onto Metal4 and Metal5::

    Upper-layer reroute: 2 nets, 324 obstructions: {req_addr[12]} {req_addr[13]}
    Held-trunk route (lifted): 2 nets routed around the trunk, 0 DRC violations, 47 s
    antenna nets after: 0

With windows around each net's own pins only, the two nets' spans closed
each other's diode pins and the router stopped at 56 shorts, which is
why the windows cover every pin of every net routed with them.

The first attempt went on through the ECO and the finish stage with the
two nets still over the ratio. ECO round 1 repaired fast-corner hold
(-0.076 to +0.025 ns, 3 cells; setup +0.049 ns) with 0 markers and 0
clock nets rewired, rounds 2 and 3 found nothing to repair, and the full
clock report on its final database passed at both corners: 0 trunk
segments off Metal4 and Metal5 beyond pin access, skew 0.563 ns (slow)
and 0.248 ns (fast), latest 2.082 and 0.937 ns, east output registers
1.518 to 1.542 ns.

The release run
---------------

``make signoff THREADS=8 TRUNK_ROUTE=1`` in a fresh clone of commit
b596012, with nothing pulled into the clone during the run. The stages
to the tree gave run 22's lines (east branch of 11 stages at 1.570 to
1.594 ns, 1,662 hold buffers). The trunk stage gave the work folder's
lines::

    Antenna round 1: 20 nets over the ratio, 24 trunk pins over 90% of it
    Antenna round 1: 1 diodes over cells that the detailed placer moves aside, 796 cells free to move
    Antenna round 2: 0 nets over the ratio, 0 trunk pins over 90% of it
    Trunk antennas: 24 diodes on Metal4 islands, 0 nets over the ratio, 0 pins over 90% of it
    Trunk stage: 2940 nets, 122 cells mirrored, 228 pads, 24 island diodes, 0 DRC violations in the wiring check (1 open in the route sessions), 0 antenna nets, 0 pins over 90% of the antenna ratio, 0 nets off Metal4 and Metal5 beyond pin access

The diode that took the place of a cell moved that cell 85.1 um, the
largest displacement of the step (the rows within 15 um were full). The
wiring check counted no marker and listed 10 of one net inside its own
metal. The trunk-scope clock report on the run's trunk-stage database,
run by hand in the run's folder while the sign-off ran, passed at both
corners (skew 0.499 ns slow, 0.200 ns fast; latest 1.951 and 0.882 ns).
Then::

    Global route: overflow 0, setup WNS -0.158 ns, TNS -0.6 ns, hold WNS 0.153 ns (slow) 0.080 ns (fast), trunk guides off Metal4 and Metal5 0
    Trunk held: 0 new diodes on trunk nets taken out, 592 trunk wires written back, 0 trunk nets changed
    Held-trunk route (signals): 59768 nets routed around the trunk, 0 DRC violations, 1048 s
    Antenna round 1: 36 nets take diodes, 0 diodes on trunk nets taken out
    Antenna round 2: 3 nets take diodes, 0 diodes on trunk nets taken out
    Antenna round 3: 2 nets take diodes, 0 diodes on trunk nets taken out
    Island diodes: hold26907/A req_addr[12] Metal3: no free site under its island
    hold26971/A req_addr[13] Metal3: no free site under its island
    Upper-layer reroute: 2 nets, 324 obstructions: {req_addr[12]} {req_addr[13]}
    Held-trunk route (lifted): 2 nets routed around the trunk, 0 DRC violations, 38 s
    Held-trunk route: 0 DRC violations, 0 trunk wires written back, 0 trunk nets changed
    [INFO ANT-0002] Found 0 net violations.
    ECO round 1: Before the ECO: setup WNS 0.049 ns, TNS 0.00 ns (slow), hold WNS 0.043 ns (slow) -0.076 ns (fast)
    ECO: 0 clock nets whose wires the incremental route changed, 5662 clock wires written back
    ECO route (route, session 1): 12 nets routed with every other net held, 0 DRC violations, 37 s
    After the ECO: setup WNS 0.049 ns, TNS 0.00 ns (slow), hold WNS 0.043 ns (slow) 0.025 ns (fast), 0 slew and 0 capacitance violations
    ECO PASS: no open net, no clock net rewired, no DRC violation
    ECO rounds 2 and 3: nothing to repair
    Final, slow corner: setup WNS 0.067 ns, hold WNS 0.014 ns (the flow's own view, nominal extraction)

The global route's own verdict is a fail (setup under +0.10 ns), which
``make signoff`` routes on regardless, as in runs 21 and 22. The full
clock report on the final database passed at both corners
(``runs/23_clock_report.txt``).

The own checks all passed on the final database (``MAKE_RC=0`` after
6,597 s): the clock report at both corners, the scan shift through all
eight chains, the four-state check, utilization, the floorplan check and
``make views-check`` (``VIEWS PASS: 7789 figures compared, 0
failures``). The sign-off gave ``SIGNOFF PASS iecc_checker: 28 passed;
not applicable: lock, frozen, rebuilt, levels, faults, record``
(``runs/signoff_record.rst``, ``runs/signoff.csv``). ``make
trunk-check-bad`` on the run's trunk-stage database, run in the run's
folder afterwards, counted the planted marker (``markers: 1``).

Results
-------

Run 21 is release 1.1's run (a fresh clone of 61de084, the trunk routed
with the other nets); run 23 is this run. Sign-off figures unless the row
says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 23
   * - Trunk segments off Metal4/Metal5 beyond pin access (clock report)
     - 222 (201 Metal3, 21 Metal2)
     - 0
   * - Trunk wiring by layer (clock report, um)
     - Metal2 10,460.6 and Metal3 9,564.1 of pin access and stray wiring
     - Metal2 6,366.1 and Metal3 3,735.6, all pin access; Metal4
       106,490.9 and Metal5 142,813.6 at 0.40 um
   * - Insertion, slow: earliest / mean / latest (clock report, ns)
     - 1.518 / 1.830 / 2.094
     - 1.518 / 1.834 / 2.082
   * - Insertion, fast: earliest / mean / latest (clock report, ns)
     - 0.690 / 0.819 / 0.937
     - 0.689 / 0.822 / 0.937
   * - Skew over all sinks, slow / fast (clock report, ns; limit 0.6)
     - 0.577 / 0.248
     - 0.563 / 0.248
   * - East output registers, slow (clock report, ns)
     - 1.518 to 1.541
     - 1.518 to 1.542
   * - Setup WNS, slow, functional mode (ns)
     - +0.047 (``chk_req_addr[16]`` output)
     - +0.049 (``chk_req_valid`` output); reg-to-reg +0.084
   * - Setup TNS (ns)
     - 0
     - 0
   * - Hold WNS, fast, both modes (ns)
     - +0.054
     - +0.025 (``cb_write_data[106]_reg`` to SRAM slice 3 ``A_DIN[10]``)
   * - Worst slew, slow (ns; limit 0.6)
     - 0.543
     - 0.575 (``_42360_/A2``)
   * - Port skew, slow (ns; limit 0.5)
     - 0.281
     - 0.284
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Antenna nets
     - 0
     - 0 (24 island diodes on the trunk, 2 nets lifted to Metal4/Metal5)
   * - Power on the workload, typical (mW)
     - 78.87
     - 79.08 (clock network 17.93, macros 27.25)
   * - Static IR drop, VDD / VSS
     - 0.105% / 0.086%
     - 0.090% (1.08 mV) / 0.087% (1.04 mV)
   * - Placed cells, cell area
     - 62,384, 1,198,800 um2
     - 62,455, 1,198,545 um2
   * - Utilization at synthesis, core
     - 52.54%, 2,106.24 x 1,402.38 um
     - 52.54%, 2,106.24 x 1,402.38 um
   * - ECO
     - nothing to repair
     - round 1: 3 hold cells, 0 markers, 0 clock nets rewired
   * - ``make signoff`` time
     - 3 h 11 min (README at release 1.1)
     - 1 h 50 min

Hold at the fast corner is met with less slack than in run 21 (0.025
against 0.054 ns), at the SRAM data inputs that the ECO repaired; setup,
slew and skew are met at the same limits as in run 21. The skew stays
below 0.6 ns without any change at the late tail (design-review row 30).

Release
-------

The run is release 1.2's run. The trunk-first route becomes the default
of ``make signoff`` (``TRUNK_ROUTE ?= 1`` in ``flow/backend.mk``) in a
later commit than the one the run was made from; that commit changes
nothing else in the flow but the recipe fix below. ``signoff run signoff/iecc_checker.toml
--release -j 15`` on this run's build, from the project's working folder
where the locked limits are compared, with ``signoff/pending`` empty and
``runs/signoff.csv`` from this run, gave::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS iecc_checker: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 607 s.

While ``make views-check-bad`` was run in the run's folder afterwards, a
call without ``TRUNK_ROUTE=1`` stopped on a shell syntax error in the
global-route stamp's recipe (``echo ...; ; sha256sum``): with the trunk
stage off, the recipe's conditional left an empty command. So from
a1661d2 to b596012 ``make signoff`` with ``TRUNK_ROUTE=0``, then the
default, could not pass the global-route stage; CI does not reach it.
The release commit fixes the recipe (``true`` in the empty branch, which
leaves the stamp of ``TRUNK_ROUTE=1`` unchanged). ``make views-check-bad``
and ``make views-check-early-bad`` with ``TRUNK_ROUTE=1`` then failed on
their shifted arcs as they should (+5.21% on ``axi_rvalid`` in the slow
model, +5.00% in the fast early model).
