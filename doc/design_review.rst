Design review of iecc_checker
=============================

The plan was reviewed before any design work by reviewers who had no part
in it. They worked concrete cases through it and recomputed its budgets,
and each row gives a fault that they showed, with the fix now in the plan.

The last column names the run that covers each row. Rows 1 to 19 come
from that review; rows 20 to 22 come from a second reading of the plan
and the requirements, in which nothing was run. Rows 23 to 26 come from
the reading of the plan as corrected after runs 08 and 09. Rows 27 to 31
come from the review of the trunk-first route (``TRUNK_ROUTE=1``), the
fifth attempt on the clock-trunk layer rule, and are judged by run 22.
Rows 32 to 37 come from run 22's failures that were faults of the flow
and from one that run 23 met on its way, and are judged by run 23. Rows 38
to 46 come from the review of change 1, the CE interrupt threshold, when
it was planned as a functional ECO. Release 1.3 lays it out from the RTL
by the flow instead, so these rows are judged by the bench and by run 27
(runs/26), and the ECO's own fixes are not used. At commit de7fb70 all
twelve bench runs pass, ``make model`` finds no error in either model,
``scripts/reset_domain_check.py`` passes on the synthesized netlist and
fails on both bad cases in ``tests/cases``, and a trial global route of the
placed design (runs/02) shows no overflow in the west strip. The rows that
needed a clock tree are judged by the first full pass (runs/08), whose
misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Packed fields 3, 7 and 10 (bits 108 to 143, 252 to 287, 360 to 395)
       span two beats. With one read address for all four check macros,
       macro 0 returns the wrong word, and about a quarter of such beats
       are corrected into wrong data with OKAY.
     - Serious
     - Each check macro has its own read address (beat ``w / 4``, or
       ``w / 4 + 1`` where ``k < w mod 4``). The unpacker rotates and shifts.
     - ``test=errors``, ``test=random +seed=1``
   * - 2
     - Read R1 of line L allocates slot 5, and a write's invalidation is
       applied while slot 5 is still being fetched. R2 of L hits slot 5,
       gets new data with the old check byte and is corrected back to the
       old value with OKAY. In a second case R1's fetch waits on
       ``chk_req_ready`` while the write's update overtakes it.
     - Serious
     - An invalidation marks pending slots stale too. ``chk_inv_ready``
       waits until every earlier request has had its fetch accepted. The
       write path sends its update only after the handshake, and the
       scheduler keeps same-address order.
     - ``make model`` (message model), ``test=invalidate``,
       ``test=model_cases``
   * - 3
     - Single-bit errors on beats 0 and 1 in consecutive core cycles are
       counted once by a counter on lite_clk, and an uncorrectable error on
       beat 1 never reaches the log or the interrupt.
     - Serious
     - Counters, log and interrupt run on core_clk. Only the AXI4-Lite
       slave runs on lite_clk.
     - ``test=errors``, ``test=registers``
   * - 4
     - A line is returning when ``core_rst_n`` pulses. Its last beat lands
       as beat 0 of a new entry, and a pre-reset return with tag 0
       completes the first new request with another line's data.
     - Serious
     - The block drains for ``RESET_DRAIN_CYCLES`` after release and drops
       every PHY beat. Stray beats are dropped and counted at all times.
       The integration rules bound the return time.
     - ``test=core_reset``, ``test=protocol``, ``make model`` (cycle model
       with reset)
   * - 5
     - ``lite_rst_n`` clears the table before an accepted request's lookup,
       so a double-bit error leaves with OKAY. With ``lite_clk_en`` stopped
       the lite domain never leaves reset and reads stop.
     - Serious
     - The table and its enable live on core_clk under ``core_rst_n``.
       ``lite_rst_n`` resets only the AXI4-Lite slave, and ``req_ready``
       waits for ``CTRL.TABLE_EN``.
     - ``test=lite_reset``
   * - 6
     - ``core_rst_n`` falls 0.2 ns before a shared edge while a register
       that feeds the lite side is set. The lite register captures a mixed
       or metastable value that neither the crossing check nor the timer
       sees.
     - Serious
     - Registers whose outputs reach the other reset domain take a
       synchronous reset.
     - ``scripts/reset_domain_check.py`` on the synthesized netlist,
       ``test=core_reset``, ``test=lite_reset``
   * - 7
     - Fetch outputs leave 7.52 - 4.9 - 0.225 = 2.395 ns, so clock to Q
       (0.44 ns) and the output buffer (0.20 ns) leave 1.75 ns of insertion
       delay. A gated tree of about seven stages gives 1.9 to 2.0 ns.
     - Serious
     - Mean insertion at most 2.1 ns and latest sink 2.2 ns. An ungated
       branch for the east output registers at 1.45 to 1.75 ns, built by
       script before the tree. The lower end holds only with a mean at or
       below 1.95 ns.
     - ``make clock-report`` on the routed block (runs/08): east registers
       1.51 to 1.54 ns, mean 1.950 ns, latest sink 2.468 ns, so the latest
       misses its 2.2 ns budget (listed in runs/08)
   * - 8
     - The table (about 1,300 bits) in the south-west corner with its
       compares in the north-west needs about 830 vertical tracks through
       the 330 um west neck, which also carries 128 DOUT bits. That is about
       1,020 tracks against about 820 usable.
     - Serious
     - The table registers sit in request_tracker beside their compares.
       DOUT also leaves through the central gap, and the FIFO and syndrome
       stage move into the middle band.
     - Global route after global placement, with the congestion map of the
       west strip
   * - 9
     - Macro supply pins are 112 Metal4 stripes with VDD! and VDDARRAY! in
       separate bands, and the clock pins sit near the middle of the pin
       edge, out of reach of the gap.
     - Lesser
     - Metal5 straps over each macro cross both bands. The tree reaches the
       macro clock pins in the channels.
     - ``make floorplan-check``, sign-off power grid and IR checks
   * - 10
     - The window entry kept no address for the first-error log.
     - Lesser
     - The entry stores the 26-bit line address.
     - ``test=errors``, ``test=registers``
   * - 11
     - An entry freed at completion lets a reused slot overwrite unread
       beats.
     - Lesser
     - The entry is freed when its fourth staging read issues.
     - ``test=random +seed=1``, ``make model`` (cycle model)
   * - 12
     - The input skid could accept a request after the window fills.
     - Lesser
     - ``req_ready`` counts slots promised to requests in flight.
     - ``test=random +seed=1``, ``test=backpressure``
   * - 13
     - Two high cycles of ``lite_clk_en`` make a 7.52 ns lite cycle.
     - Lesser
     - The enable is qualified by its previous value and ``PHASE`` is set.
     - ``test=registers``
   * - 14
     - A check slot could be read on the edge at which its last beat is
       written, and the macro has no collision logic.
     - Lesser
     - Present rises only after that write edge.
     - ``make model`` (cycle model), ``test=random +seed=2``
   * - 15
     - Retire latency under backpressure and the FIFO depth had no exact
       definition.
     - Lesser
     - Both are defined at the ports in the interface note (FIFO of eight
       beats).
     - ``test=workload``, ``test=backpressure``
   * - 16
     - PHY register to the farthest DIN is 2.2 mm, and the near bits need
       about 1 ns of hold.
     - Lesser
     - Macro clocks up to 0.4 ns early, plus delay cells (estimated 850 to
       1,300).
     - Hold at the slow and fast corners after the tree (*clock-tree
       stage*)
   * - 17
     - About 2,000 tied macro pins and the hold cells put the estimate near
       35,000 instances.
     - Lesser
     - Tie cells are shared, and ``WINDOW_DEPTH`` is set within 40 to 64 to
       come nearest 32,000.
     - Instance count of the first synthesis
   * - 18
     - After scan insertion ``scan_out`` would carry a chain's last flop in
       func mode.
     - Lesser
     - ``scan_out`` is gated low by ``test_mode``.
     - Four-state simulation and scan shift simulation
   * - 19
     - The kit has fast views of the macro at -55 C only.
     - Lesser
     - None possible in the kit. Fast-corner hold on macro pins uses that
       view beside the -40 C cells, and the documents say so.
     - Fast-corner hold in sign-off (runs/08, runs/09): no macro pin
       among the hold misses, which are scan-shift hops in the window
       (two in run 09)
   * - 20
     - Lines X and Y share check line C. A read of Y accepted after the
       handshake for a write of X fetches C before the scheduler takes C's
       update. The old C lands in a valid, fresh slot, and later reads of X
       check new data against old bits until the slot is evicted.
     - Serious
     - The front end raises ``chk_inv_valid`` only with no read presented,
       and presents no new read until the scheduler has taken the data write
       and the update.
     - ``test=review_cases`` (update taken 12 cycles after the handshake)
   * - 21
     - A register that the other reset domain samples is reset synchronously
       from a one-flop copy of an asynchronously asserted reset, or reads
       asynchronously reset registers of its own domain. A lone reset just
       before an edge can leave a table strobe, address or data bit mixed or
       metastable while the other domain runs.
     - Serious
     - Run signals from two flops without asynchronous clear. The lite slave
       is reset only by its run signal, and the lite side reads registered
       copies of the core read-back and interrupt.
     - ``make reset-domain-check``, ``make reset-domain-sync-bad``,
       ``test=lite_reset``
   * - 22
     - With only the core domain in reset, a control write is accepted,
       dropped before the table, and answered with OKAY. Software then
       enables a table with a zero limit.
     - Serious
     - A transfer that meets a core reset, in a window defined at the ports,
       gets SLVERR and has no effect. The B response waits until the core
       reset has reached the lite side.
     - ``test=review_cases``, ``test=core_reset``
   * - 23
     - A table read is accepted at lite edge L0 and ``core_rst_n`` falls in
       the next core cycle. If the new table read register clears with the
       table, the read ends with 0 and OKAY, and the port goes on accepting
       reads of a table held in reset.
     - Serious
     - The table read register is reset synchronously by the core run
       signal, so it never returns a value cleared between edges. The R
       response waits one lite cycle after the read takes its word, until
       a core reset that fell in either of the two cycles after the AR
       handshake has reached the lite side; such a read ends with SLVERR
       and 0, as a write does. The port refuses transfers once the run
       signal has reached the lite side, and a transfer accepted before
       that in the window of the interface note gets SLVERR. The extra
       lite cycle is stated in the interface note.
     - ``test=core_reset``, ``test=review_cases`` (read-back cases: a core
       reset in each cycle from four before to four after the AR
       handshake of a table read and of a register read; SLVERR required
       for a fall one or two cycles after the AR handshake; this rule
       fails on the RTL before the change, runs/17). Layout: runs 17 and
       19 failed sign-off on the R register's FIFO head select; run 20,
       with a copy of the read pointer for each slice, gives SIGNOFF PASS
       (``runs/20_read_pointer_slices.rst``), and so does run 21 from a
       fresh clone of main (``runs/21_fresh_clone_of_main.rst``)
   * - 24
     - One more read-back stage (address at E0, table register at E1,
       read-back register at E2) misses the lite edge at E2, and a slave
       that still answers at the next lite edge returns the previous
       address's word.
     - Lesser
     - The lite read data register loads from the register beside the
       table directly, so the read takes its word in the core cycle after
       the AR handshake. The R response is held one lite cycle more for
       row 23, and the interface note states that timing.
     - ``test=core_reset``, ``test=review_cases`` (every table word read
       back to back, six core cycles from AR to R)
   * - 25
     - The east output branch is planned at 1.75 ns of insertion delay,
       where the fetch outputs keep 5 ps of their budget, so any
       extraction or aging difference breaks them.
     - Serious
     - The branch is judged by the outputs' slack on the extracted tree,
       not by its insertion delay. Up to run 17 it was built at 1.45 to
       1.60 ns on the tree stage's estimate and landed at 1.41 to 1.45 ns
       extracted; in run 17 that left the skew over all sinks at 0.637 ns
       against the latest flop (2.050 ns) while the east outputs kept
       0.19 ns. From run 18 it is built one stage later, at 1.52 to
       1.62 ns on the estimate. A tree that built it at 1.60 to 1.65 ns
       cost 0.35 ns of skew between connected flops and was dropped
       (``runs/12_banded_tree.rst``).
     - Sign-off slack on the east outputs. Run 20: the worst path of the
       block is an east output, ``chk_req_addr[16]`` at +0.047 ns at the
       slow corner, with the branch's registers at 1.518 to 1.541 ns
       extracted and the skew at 0.577 ns
       (``runs/20_read_pointer_slices.rst``; run 21 from a fresh clone of
       main gives the same figures, ``runs/21_fresh_clone_of_main.rst``). Run 16: ``chk_inv_ready``
       +0.174 ns and ``chk_req_valid`` +0.181 ns
       (``runs/16_signoff_pass.rst``; run 13 in ``runs/13_macro_lead.rst``)
   * - 26
     - With the outline fixed at RTL freeze, a later RTL change could
       leave the design over- or under-filled without any check saying so.
     - Lesser
     - The floorplan takes the frozen core and die as given, and the
       floorplan and utilization checks hold those figures and report the
       utilization that results, at WINDOW_DEPTH 40 only.
     - ``make floorplan-check``, ``make utilization`` (52.06% on the frozen
       RTL; 52.50% in run 16)
   * - 27
     - Pin windows as wide as the clock report's 10 um reach keep the
       11 um joins from a gate's output to the buffer against its right
       side open on Metal3.
     - Serious
     - The trunk stage mirrors each trunk cell whose input then lies within
       3 um of its driver (122 cells, 85 of them gate buffers, from 11.58
       to 1.88 um), and opens Metal2 and Metal3 only over the pins of the
       nets being routed, two Metal4 pitches either side (one left 757
       spacing markers at the window edges). Nets that still leave Metal4
       and Metal5 beyond pin access are routed again with windows at their
       own pins only.
     - ``make clock-report-trunk`` on run 22's trunk stage, and the full
       report after its detailed route: 0 segments off Metal4 and Metal5
       beyond pin access at both corners (run 21: 222)
   * - 28
     - The clock report stops on a database with only the trunk routed,
       because the leaf nets have no wires, so it counts no segment there.
     - Lesser
     - ``CLOCK_REPORT_SCOPE=trunk`` checks connectivity, layers and widths
       of the trunk nets only and times the tree with the trunk extracted
       and the leaf nets on placement estimates. The full report is
       unchanged.
     - ``make clock-report-trunk`` on run 22's trunk stage (PASS at both
       corners); the full report on a rebuild of run 21's final database
       still fails with 222 segments
   * - 29
     - Skew padding after the trunk is held leaves a held wire on a pin
       that the pad's output net now owns: a short, an open pad input and
       a pad among fixed cells.
     - Serious
     - Padding runs inside the trunk stage on the extracted trunk, before
       anything is held: 228 pads, legalized, and the 341 trunk nets they
       split are routed again with the rest of the trunk held.
     - The trunk stage's own count in run 22: the 341 split nets routed
       with the rest held, 0 markers after a second session, and no open
       tree net in the clock report. DRC and LVS of a sign-off run are not
       yet run on it (runs/22)
   * - 30
     - Neither end of the skew can move freely: the east output registers
       (1.518 ns in run 21) have 0.047 ns of setup slack at their outputs,
       and the latest gated flops (2.094 ns) set the other end.
     - Serious
     - A late shift is answered at the late tail, not by moving the east
       branch. The trunk stage's own figures decide it before the rest is
       routed, and the full report times the tree again after the signal
       route.
     - Clock report at both corners on run 22's trunk stage (skew 0.499
       and 0.204 ns, latest 1.951 ns) and after its detailed route (0.571
       and 0.251 ns, east registers 1.515 to 1.539 ns); setup after routing
       is not yet measured
   * - 31
     - A held trunk cannot take a diode later, since the diode could not be
       wired, and a 0.40 um Metal4 run into a small buffer's input reaches
       the antenna ratio at about 107 um.
     - Serious
     - The trunk stage checks the antenna rule on the routed trunk and
       places diodes at the inputs in breach before any other net is
       routed. Later stages take out any diode that they would place on a
       trunk net.
     - The trunk stage's verdict in run 22: not met. Two trunk nets keep
       a Metal4 ratio over 200 at a clock gate's CLK pin through three
       diodes each, which the router joined over Metal5 (runs/22). Met
       in run 23 by the fix of row 32
   * - 32
     - A diode placed beside a gate and joined by the router protects the
       gate only if the metal that joins them exists when the layer over
       the limit is etched. In run 22 the router joined the diodes over
       Metal5, while the gate sat at the end of a 342 um Metal4 run, so
       three rounds could not help.
     - Serious
     - Each trunk pin over 90% of its antenna ratio gets a diode under a
       Metal4 wire of its own island (the metal on Metal1 to Metal4 joined
       to the pin), joined to that wire by a via stack that the trunk
       stage writes itself; no net is routed again. Where no site is free
       within 0.96 um of the island, the diode takes the place of unfixed
       cells, which the detailed placer moves aside.
     - The trunk stage of run 23: 24 diodes, 0 antenna nets and 0 trunk
       pins over 90% of the ratio; check_drc on its database counts no
       marker (row 35)
   * - 33
     - ``repair_antennas`` names its diodes ``ANTENNA_<n>`` from the lowest
       free number and crashes (signal 11 in ``setDiodeLoc``) when the next
       number is taken. The global-route stage took out three diodes that
       it had put on held trunk nets and left such gaps.
     - Serious
     - The trunk-first stages number the ``ANTENNA_<n>`` diodes again from
       1 without a gap after any diode is taken out
       (``renumber_diodes`` in ``flow/setup.tcl``); so does the ECO.
     - Run 22's route database before its antenna repair: the repair
       crashes as saved and inserts 85 diodes once the diodes are
       renumbered; run 23's route stage: three antenna rounds without a
       fault
   * - 34
     - The router reads a held net's special wires as paths and extends
       each by half its width at both ends, so every held segment stood
       0.1 um long at each end. Five data nets kept Metal2 markers
       against trunk pin-access stubs for 58 passes (run 22), where
       check_drc finds the database clean.
     - Serious
     - ``flow/eco_route.tcl`` stores each held segment half a width short
       at both ends, so that the router's extension restores it. The
       route stage and the ECO use the same sessions.
     - check_drc on run 22's route database with the trunk held: 5
       markers as before, 0 with the shortened segments; run 23's route
       stage: 0 markers from the 8th pass (1,048 s, against 64 passes
       and 4,167 s in run 22)
   * - 35
     - The trunk stage's verdict counted markers from its route sessions,
       where the window obstructions exist, and one marker against an
       obstruction failed it (run 22); a session also checks only around
       the nets it routes.
     - Lesser
     - The stage is judged by check_drc on its saved database, with no
       obstruction (``flow/trunk_check.tcl``), and hands its database on
       only when that and the antenna and layer checks pass. A marker of
       one net whose box lies wholly in that net's own metal is listed
       apart and not counted; check_drc reports such markers where a wide
       trunk wire meets its own jogs (3 on run 21's routed block, which
       passed the sign-off's DRC).
     - Run 23's trunk stage: 0 markers counted, 10 listed apart;
       ``make trunk-check-bad`` counts the marker of a trunk wire placed
       0.1 um beside another trunk net
   * - 36
     - The ECO's incremental global route can destroy clock wires, as the
       global-route stage's did to 593 trunk nets in run 22, and its
       verdict would then reject the ECO.
     - Lesser
     - The ECO writes every clock net's wire out before its repair and
       back after the incremental route and after its antenna repair,
       except for nets that it changed.
     - Run 23's ECO round 1: 0 clock nets whose wires the incremental
       route changed, 5,662 written back, 0 clock nets rewired, ECO PASS.
       The case of a destroyed clock wire did not occur, so the write-back
       has not yet been seen to restore one
   * - 37
     - Where the rows beside a gate are full, ``repair_antennas`` puts the
       diode tens of um away, the router joins it over a higher layer, and
       an antenna round that routes the net afresh gives it a new path:
       two input nets, 110 um of Metal3 from the port to a hold gate
       through rows of scan flops, stayed over the Metal3 ratio through
       three rounds and the ECO (run 23, first route stage).
     - Serious
     - Antenna rounds keep the nets' wires and only join the new diodes.
       A pin still over the ratio on Metal2 or Metal3 gets a diode under
       a wire of its own island where a site is free
       (``flow/island_diode.tcl``), and a net still over it is routed
       again with Metal2 and Metal3 closed between its port and its gate.
     - On the first route database of run 23: both nets on Metal4 and
       Metal5, 0 markers, 0 antenna nets; run 23's release run: the same
       two nets lifted with 0 markers, 0 antenna nets after the route
       stage and at the sign-off
   * - 38
     - The CE set cannot use the counter as it stands. The counter takes an
       event two edges after ``err_ce``, so with a threshold of 4 and two
       plain beats of two corrected words in consecutive cycles a compare
       of ``CE_COUNT + err_ce`` sees 0 + 2 and never sets CE, though the
       count becomes 4. A set one cycle later survives a write-1-to-clear
       in the next cycle, and a set split by threshold loses the event in
       the cycle of a threshold rewrite.
     - Serious
     - The set looks ahead in release 1.2's cycle: the shortfall of the
       pending base against the threshold is computed from registers, and
       ``err_ce`` only selects the compare for its count
       (``rtl/ce_threshold.sv``).
     - ``+test=lite_reset,ce_threshold`` passes, with the
       two-beats-of-two case at a threshold of 4, crossings from T - 1 to
       T + 1, rewrites and write-1-to-clears swept across an event's
       cycle; on release 1.2's RTL the run fails (64 failures with the
       map version set back). Run 27 meets setup on every path, the
       look-ahead into ``IRQ_STATUS.CE`` included
   * - 39
     - Sixteen new flops on one chain give a spread of 16 against the
       floorplan check's limit of 1.
     - Serious
     - The flow's stitch spreads every scan flop, the new ones included,
       over the eight chains.
     - Run 27: 9,863 flops in chains of 1,233 (seven) and 1,232; the
       floorplan check and the scan shift simulation of the final
       netlist pass
   * - 40
     - A new clock gate on a leaf net makes that net a trunk net at 0.20
       um, a gate or buffer on a trunk net reroutes a trunk net among
       signals, and the ECO verdict fails on any changed clock net.
     - Serious
     - Load-enable flops without a gate. The tree and the trunk stage
       build the clock for them like every other flop.
     - Run 27: the clock report passes at both corners, 0 trunk segments
       off Metal4 and Metal5, skew 0.538 and 0.224 ns
   * - 41
     - "Exactly as release 1.2" cannot be literal: a read of 0x01C returns
       the threshold, ``INFO[15:8]`` reads 0x02, and ``scan_out`` in shift
       mode follows longer chains.
     - Lesser
     - These three are the listed exceptions (doc/interface.rst).
     - The release-1.2 runs with only the map version and the read of
       0x01C changed pass on release 1.3's RTL (bench 15 of 15)
   * - 42
     - The scan-enable tree's leaf nets hold up to eight pins, so sixteen
       more SCE pins there break the fanout limit of 8.
     - Lesser
     - The flow builds the enable tree with the new flops in it.
     - Run 27: the sign-off's fanout check passes
   * - 43
     - A compare placed by the control port lengthens the ``err_ce`` path,
       whose slew is already 0.575 ns, by about 1.2 mm.
     - Lesser
     - The placer places the compare and the set logic with the rest of
       the block.
     - Run 27: setup and slew met (the ECO's cone, spread over free
       sites, missed setup by 1.83 ns in trial 5, runs/24)
   * - 44
     - The ECO route also releases data nets whose wiring crosses a
       changed cell, such as the ``csr_*`` and ``scan_*`` pin nets, where
       shift-mode hold was tightest in run 17.
     - Lesser
     - No ECO route is made. The shift-hold round of the flow stays.
     - Run 27: shift-mode hold met at both corners
   * - 45
     - A resize cannot be legalized on a full database without moving the
       start cell, which fails the frozen placement check.
     - Lesser
     - No start database is kept, so no cell is frozen.
     - Does not arise in release 1.3. In the ECO, dont_touch start cells
       stopped the resizer (RSZ-3006, trial 4, runs/24)
   * - 46
     - The three-way race of a threshold write, a counter clear and a CE
       event in one cycle cannot occur: the control port makes one core
       strobe per write.
     - Lesser
     - The specification gives each write against a CE event only.
     - doc/interface.rst, *Corrected-error threshold*
