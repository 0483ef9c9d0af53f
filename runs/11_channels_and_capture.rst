Run 11: capture registers at their pins, empty channels, sign-off
=================================================================

``make signoff THREADS=8`` in a fresh clone of commit 2830aa2, with the
RTL changes for the control read-back and the region compare (0a71032,
b5e4bed, 0c6b3a2) and everything of run 10 plus the channel blockages
(add2bfe). The clone was brought to dea2ec4 before its global-route stage
(the mode pins free for the electrical repair there), and to 6d38292 after
its views, for the reason given under "Make signoff" below. The stages up
to detailed routing ran once, from committed files.

A side build of the same inputs up to global route (without dea2ec4)
matched this run's figures to the last digit up to the start of the
global-route repair.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS / TNS, slow (ns)
     - Hold WNS, slow / fast (ns)
     - Notes
   * - Synthesis
     -
     -
     -
     - 41,601 cells without buffers and ties, 780,608 um2 (frozen RTL:
       41,170 and 767,655)
   * - Placement repair, ideal clocks
     -
     - -0.108
     -
     - 274 input and 256 read-data capture registers moved, 215 placer
       buffers taken out, 144 macro input buffers
   * - Tree and repair
     - 285
     - -0.459 before, -0.288 after repair
     - +0.080 after 1,888 hold buffers
     - worst ``u_control_regs.unmapped_reg``
   * - Placement estimate at the start of the global-route stage
     -
     - -0.228 / -0.2
     - +0.075 / +0.069
     -
   * - Global route, before repair
     - 1,373 with repair
     - -0.795 / -111.8
     - +0.068 / +0.048
     - run 10: -2.646 / -614.0; run 09: -1.505 / -241.7
   * - Global route, after repair
     -
     - -0.183 / -0.5
     - +0.086 / +0.067
     - overflow 1 after the second global route (EST-0005); 2 slew
       misses of 0.62 ns; verdict fail (the limit is +0.10 ns)
   * - Detailed route, 12 threads
     - 2,935 with one antenna round
     -
     -
     - 0 violations; 5 antenna nets left
   * - ECO, before (SPEF, RC x1.11 slow, x0.89 fast)
     - 1,160 with its route
     - +0.092 / 0.00
     - +0.035 / -0.024
     - 22 slew misses (up to 0.69 ns), 0 capacitance; fast hold misses
       on ``csr_rdata[4..11]_reg/D`` (lite_clk)
   * - ECO, after
     -
     - +0.110 / 0.00
     - -0.005 / +0.014
     - 96 slew and 1 capacitance misses; 6 open nets in its own
       extraction; verdict FAIL, routed database handed on unchanged
   * - Finish, nominal SPEF
     - 193
     - +0.188
     - +0.113 / +0.016
     - 66% standard-cell and macro utilization after fill

What changed the step to global route
-------------------------------------

Run 10 found directory logic that the placer had put into the macro
channels. With the channels blocked for global placement, the global
route before repair read -0.795 ns where run 10 read -2.646 ns, and hold
was met at both corners before repair. The repair at global route then
left -0.183 ns on two endpoints:

- ``u_control_regs.unmapped_reg`` (-0.18 ns). The flag is set from the
  region compare of all 32 regions in the request stage, and its register
  sits by the control registers in the south-west corner. On the tree's
  estimate the launching ``s0_line`` register is clocked at 1.842 ns and
  the flag's register at 1.540 ns, so 0.30 ns of the path is clock skew.
- ``u_request_tracker.r3_check_addr[25]_reg`` (-0.13 ns).

On the ECO's extraction, setup was met (+0.092 ns): the extraction reads
better than the global route, as in run 09.

ECO
---

The ECO found 22 slew misses and eight fast-corner hold misses of up to
24 ps on the lite side's read data, changed 235 cells and routed 589 nets
afresh. Its own extraction then read 6 open nets, and its clock check
counted 2,393 of 5,654 clock nets as rewired, so the stage handed on the
routed database unchanged, as ``ECO_FALLBACK=1`` asks. The clock check
compared each net's wire in the decoder's order; a router can write an
unchanged wire in another order, so that count may include nets whose
geometry did not change. The check now compares the sorted set of
segments and vias (6d38292), and the ECO ran again with it, see below.

Make signoff
------------

The signoff target's second make, for the own checks, ran without
``ECO_FALLBACK``, which the ECO stage's stamp records, so it took the
ECO's settings as changed and started the ECO again without the
fallback. We stopped it, passed the setting to that make as well, and
started ``make signoff`` again in the same clone at 6d38292. That
reran the ECO (its script had changed), finish and views, and nothing
before them.

The second make then started the ECO once more. The fallback writes the
ECO's database with Tcl's ``file copy``, which keeps the routed
database's time, so the copy was older than the ECO's stamp. We stopped
it again, checked that ``5_3_eco.odb`` was byte for byte the routed
database, gave it a time between the stamp's and the final database's
with ``touch``, and started ``make signoff`` a third time; it went on to
the own checks and the sign-off without running any stage again. The
flow now sets the copy's time itself (111096a), which this run did not
use.

The stopped start had overwritten the ECO's log, so ``run_record.py``
stopped on it at the end of ``make signoff`` and wrote no record. After the
sign-off we ran the ECO's repair session once more by hand in the clone,
with the stage's settings (12 threads, ``ECO_FALLBACK=1``), which gave the
same changes, the same figures and the same verdict, and then
``run_record.py``. The ECO time in ``runs/signoff_record.rst`` (1,494 s)
is that of the rerun, made while CI ran beside it; the stage itself took
1,042 s in the run.

The second ECO run repaired and routed exactly as the first (235 cells,
589 nets, the same figures after it). With the segment comparison it
counted 29 clock nets rewired, not 2,393, so the first count was the
decoder's order. Its own extraction again read 6 open nets, all of them
clock nets of the tree::

   Clock nets whose wiring the ECO route changed: 29 clock_gate_4_leaf_0_clock ...
   spef_opens: 62182 nets, 6 open
   open net clock_gate_205_clock
   open net clock_gate_207_clock
   open net clock_gate_238_clock
   open net clock_gate_282_clock
   open net clock_gate_282_middle_2_7_clock
   open net clock_level_2_11_clock
   ECO FAIL: open nets in the extraction, 29 clock nets rewired; routed database handed on unchanged

So the ECO's incremental detailed route still reroutes and opens clock
nets that none of its changes touch, as in run 09 (245 with the tree's
rule on, 13 without it on run 09's database, 6 here). The stage's own
check now stops it from reaching the layout. The misses that the ECO
was to repair (eight lite-side hold paths of up to 24 ps at the fast
corner, 22 slew misses of up to 0.09 ns over) stay in the routed
database that goes to sign-off.

Own checks
----------

- Clock report, slow corner (extracted): late arrival 1.256 to 1.930 ns,
  mean 1.712 ns, skew 0.674 ns (FAIL against 0.6 ns; run 08: 0.957 ns).
  The earliest sinks are macro clock pins, which lead the flop mean by
  0.217 to 0.457 ns (planned: up to 0.35 ns); without them the spread is
  0.526 ns. The 35 east output registers arrive at 1.404 to 1.431 ns
  (planned: 1.60 to 1.65 ns). 266 trunk segments lie off Metal4 and
  Metal5 or at single width (FAIL).
- Clock report, fast corner: 0.638 to 0.964 ns, skew 0.326 ns; the same
  266 trunk segments (FAIL).
- Scan shift simulation of the final netlist: all 8 chains pass (1,228
  or 1,229 flops, 256 bits compared on each).
- Four-state check: pass, 400 cycles after release.
- Utilization: 52.50% of the fixed core.
- Views check: 3,895 figures compared, no failure.
- Floorplan check on the final database: stopped with ``Invalid method``
  at its routing-layer step (``dbWire`` has no ``getShapes`` in this
  build), after every other step had passed. Fixed after the run
  (797e8f6), it passes on this run's final database with no wire above
  Metal5.

Sign-off
--------

``signoff run signoff/iecc_checker.toml -j 8 --record``: SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup +0.174 ns (slow), hold +0.039 ns (func, fast); removal
       of ``core_rst_n`` in shift at the fast corner -0.018 ns on 2
       endpoints, the one miss
   * - electrical
     - open: 19 pins over 0.6 ns of slew at the slow corner (up to 0.688
       ns) in each mode; ``port_buffers``: ``scan_in[5]`` and
       ``scan_out[0..3]`` meet logic with no buffer
   * - antenna
     - fail: 5 nets over the ratio of 200 (225 to 257), on Metal3 and
       Metal4
   * - routing, parasitics, DRC, LVS
     - fail only on their pending rows from run 09, which no longer match
       a miss: 0 router violations, 0 DRC markers, LVS clean
   * - every other check
     - pass (design, size, structure, placement, equivalence, RTL,
       bench, gate-level simulation, coverage, mutants 30 of 30 and 18 of
       20, crossings, macros, grid, power 78.9 mW, IR drop 0.092%,
       corners, clocks, SDC, constrained, exceptions, goals)

Against run 09 (RTL 3d53c58): setup went from -0.458 to +0.174 ns, slew
misses from 307 (up to 1.84 ns) to 19 (up to 0.688 ns), B_DOUT's 332.6 fF
to no capacitance miss, and the layout from 245 open clock nets and 580
DRC markers to none.

Changes after the run
---------------------

Commit d67c1ee carries a fix for each remaining miss of the sign-off
into the flow, none of which has been through a routed run: the delay
cell on ``core_rst_n`` at the start of the global-route stage (it was in
the ECO), up to three antenna rounds after detailed routing (was one), a
20% slew and capacitance margin for the global-route repair (was 10%;
the global route read 0.62 ns where the extraction read 0.69 ns), and a
buffer on every scan port at stitching (floorplan check and scan shift
simulation pass on the stitched database). The ECO stage cannot repair
anything on a routed database while its route opens clock nets, and the
own clock report's skew and trunk misses stand.
