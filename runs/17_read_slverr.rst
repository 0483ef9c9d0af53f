Run 17: the design-review row 23 change through layout, not signed off
=======================================================================

Run 17 took the control port change for design-review row 23 (commit
260073d on branch ``read-reset-slverr``: a read's R response waits one
lite cycle after the read takes its word, so that a read accepted just
before ``core_rst_n`` falls ends with SLVERR) through the whole flow. It
started as ``make signoff THREADS=8`` in a fresh clone of 260073d. The
first global route failed its verdict; the run was stopped in detailed
routing, commit 36adc10 (a guard on the first hold repair at global
route) was pulled into the clone, and ``make signoff`` went on from
global route, the earlier stages' stamps being unchanged. The run did not
reach SIGNOFF PASS, so the branch is not merged and release 1.0 (run 16)
stays the handed-over database.

Before the layout
-----------------

- ``make function`` on 260073d: lock, design, bench (15 of 15), coverage
  and mutants pass; the mutants' two control-set survivors are run 16's.
- The new bench rule (an OKAY read whose ``core_rst_n`` fell one or two
  cycles after its AR handshake is a failure) was run on the old
  ``rtl/lite_slave.sv`` of 7e55184 with the new bench, and failed as it
  should::

      FAIL  bench        13 of 15 items passed, 132 s
        fail run/test=core_reset: ... read of 010 answered with RRESP 0 and 00000008, AR in cycle 3523, core reset 3525 to -1
        fail run/test=review_cases: ... read of 028 answered with RRESP 0 and 00000128, AR in cycle 2067, core reset 2068 to -1

- ``.ci/run`` on a fresh clone of 260073d with an empty HOME: rc 0,
  758 s.
- Synthesis: 51,924 cells with buffers (run 16: 51,795); the floorplan
  check reads 52.58% utilization (41,657 cells, 783,084 um2 at synthesis)
  on the fixed outline.

Global route, first attempt (260073d)
-------------------------------------

::

    Global route, before repair: setup WNS -0.786 ns, TNS -197.6 ns, hold WNS 0.090 ns (slow) -0.006 ns (fast)
    fail: Global route: overflow 0, setup WNS -0.663 ns, TNS -19.1 ns, hold WNS 0.090 ns (slow) 0.080 ns (fast), trunk guides off Metal4 and Metal5 0

The worst paths ran from ``chk_req_ready`` to the ``chk_req_*`` output
registers on the early east branch, through ``hold29587``, a
``sg13g2_dlygate4sd3_1`` of 0.725 ns that the hold repair (margin
0.08 ns, ``-allow_setup_violations``) had put on the port's own net. The
hold path that drew it was one short path from ``chk_req_ready`` through
a NAND and an inverter to ``u_check_line_directory.fetch_fire_q_reg``,
at +0.079 ns at the fast corner on the placement estimate, 1 ps under the
margin, while setup through the port read +0.232 ns. In run 16 the same
path had kept the margin, so no cell went there.

Fix (36adc10): the first hold repair at global route holds the nets from
each input port with under 1.0 ns of setup slack through its buffers and
delay cells to the first logic gate, so that the delay lands on the
branch to the hold endpoint; a second repair without that guard takes
any miss left. On run 17's tree database with the placement estimate the
guarded repair put no cell on ``chk_req_ready``'s net, and the port kept
+0.212 ns of hold and +0.232 ns of setup.

Global route, second attempt (36adc10)
--------------------------------------

::

    Hold repair guard: 411 nets of 148 input ports under 1.0 ns of setup slack held out of the first hold repair
    Global route: overflow 0, setup WNS -0.179 ns, TNS -1.6 ns, hold WNS 0.090 ns (slow) 0.080 ns (fast), trunk guides off Metal4 and Metal5 0

No cell on ``chk_req_ready``'s net; the worst setup paths are the region
compare's (``u_request_tracker.r3_check_addr[22]_reg``, -0.18 ns), the
class that led at run 16's global route (-0.254 ns). The verdict is still
``fail`` against the flow's 0.10 ns, and ``make signoff`` routes on, as
it did in run 16.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Clock tree and repair
     - 552
   * - Global route and repair (first / second attempt)
     - 2,124 / 2,162
   * - Detailed route (0 violations after the antenna round)
     - 4,489
   * - ECO on the extraction
     - 2,281 (and 49 for its extraction)
   * - Fill, GDS, extraction
     - 281

Detailed-route violations by iteration: 26978, 7122, 6070, 78, 6, 4, 4,
0, then 717, 50, 43, 0 after 34 antenna diodes.

ECO
---

::

    Before the ECO: setup WNS -0.242 ns, TNS -0.79 ns (slow), hold WNS 0.144 ns (slow) 0.029 ns (fast), 10 slew and 0 capacitance violations
    ECO: 35 instances new, moved or resized, 0 nets with skewed wires, 65 nets routed afresh
    Clock nets whose wiring the ECO changed: 0
    After the ECO: setup WNS -1.389 ns, TNS -1.39 ns (slow), hold WNS 0.143 ns (slow) 0.029 ns (fast), 52 slew and 1 capacitance violations
    ECO FAIL: setup WNS -1.389 ns after, -0.242 ns before, 52 slew and 1 capacitance misses after, 10 and 0 before; routed database handed on unchanged

The routed database missed setup at ``inv_load_reg`` (-0.24 ns),
``axi_rdata[50..52]_reg`` (-0.13 to -0.18 ns), ``req_slot[5]_reg`` and
``u_request_tracker.window_count[5]_reg`` (-0.04 ns), and had ten slew
misses of up to 0.76 ns on five single-load nets. In run 16 nothing
missed slew, so the ECO's electrical repair did not run; here it did, and
the resizer counted antenna diodes as fanout: ten nets reached a fanout
of 9 to 26 only with their diodes (``place21917``: 8 loads and 18
diodes), and the repair split them with fanout buffers (``fanout29632``
and others) placed without a wire to see. Routed, those nets read slews
of up to 2.11 ns, and ``req_ready`` missed by 1.389 ns. The verdict
rejected the result and handed the routed database on unchanged, so the
finish stage and the sign-off read the database before the ECO.

ECO trial on this run's routed database
---------------------------------------

Commit 210db0b on the branch holds the nets that carry an antenna diode
(205 nets) while the ECO's electrical repair runs. It was tried on a
copy of this run's routed database and its extraction, by the ECO step
alone with 6 threads, not by ``make`` (1,350 s)::

    Before the ECO: setup WNS -0.242 ns, TNS -0.79 ns (slow), hold WNS 0.144 ns (slow) 0.029 ns (fast), 10 slew and 0 capacitance violations
    ECO: 205 nets with antenna diodes held in the electrical repair
    ECO: 15 instances new, moved or resized, 0 nets with skewed wires, 34 nets routed afresh
    ECO route (route, session 1): 71 nets routed with every other net held, 9 DRC violations, 742 s
    ECO route (route, session 2): 64 nets routed with every other net held, 0 DRC violations, 253 s
    Clock nets whose wiring the ECO changed: 0
    After the ECO: setup WNS -0.036 ns, TNS -0.08 ns (slow), hold WNS 0.144 ns (slow) 0.029 ns (fast), 2 slew and 0 capacitance violations
    ECO PASS: no open net, no clock net rewired, no DRC violation

Setup still misses at ``axi_rdata[50..52]_reg`` (-0.02 to -0.04 ns) and
two pins sit at 0.600 ns of slew, so the trial does not close the run
either; with the clock report's skew of 0.637 ns the tree would need work
too. The ECO verdict passes a result that is better than its input but
not yet clean: it judges open nets, rewired clock nets and DRC, and
leaves the timing to the sign-off.

Own checks
----------

- Clock report, slow corner, extracted (C x1.12, R at nominal), 9,826
  flops and 16 macro clock pins, no open tree net: late insertion 1.413 /
  1.781 / 2.050 ns, skew 0.637 ns, over the 0.6 ns limit (run 16:
  0.553 ns). The latest sinks are ``alloc_line_addr`` registers at
  2.050 ns; 90 sinks lie outside the planned 1.60 to 2.15 ns window. The
  macro clock pins lead the flop mean by 0.175 to 0.236 ns; the east
  output registers arrive at 1.413 to 1.433 ns. 273 trunk segments lie
  off Metal4 and Metal5 beyond pin access (252 on Metal3, 21 on Metal2;
  run 16: 322).
- Scan shift simulation of the final netlist: ``SCAN PASS``; four-state
  check: ``XCHECK PASS 400 cycles after release``; utilization 52.58% of
  the fixed core; views check: ``VIEWS PASS: 3895 figures compared, 0
  failures``. These ran on the database before the rejected ECO.
- Clock report, fast corner: 0.642 / 0.826 / 0.997 ns, skew 0.356 ns.

Sign-off
--------

The sign-off read the routed database as the rejected ECO handed it on.
Its failing checks::

    FAIL  electrical   17 of 19 items passed, 484 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst _44958_/B1 0.7645 ns (at most 0.6), _44957_/Y 0.7644 ns (at most 0.6)
            fail slew/shift/slow_1p08V_125C: 10 pins over; worst _44958_/B1 0.7645 ns (at most 0.6), _44957_/Y 0.7644 ns (at most 0.6)
            note: antenna diodes count as capacitance, and not as fanout
    FAIL  slack        40 of 42 items passed, 488 s
            fail setup/func/slow_1p08V_125C: -0.17638 ns (at least 0), u_read_output.read_pointer[0]_reg/Q to axi_rdata[50]_reg/D; 4 of 20555 endpoints miss, by 0.6211 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.011185 ns (at least 0), csr_araddr[11] to u_control_regs.read_index[9]_reg/D; 5 of 20553 endpoints miss, by 0.04076 ns in all

The electrical note confirms the ECO diagnosis: the sign-off does not
count diodes in a pin's fanout. The shift-mode hold miss is new: the
shift SDC times ``csr_araddr`` from a register of the main tree
(``u_ordered_window.entry_line[1026]_reg``, 0.705 ns at the fast corner),
while the capturing ``read_index`` registers sit on the lite branch at
0.869 ns, and the ports have no hold delay because the flow's hold repairs
and the ECO time the functional SDC only (run 16 kept +0.021 ns on the
same kind of path).

The other checks that had reported when this record was written passed:
design, size, structure, placement, equivalence, antenna, crossings,
parasitics, corners, bench, grid, coverage, routing, exceptions,
constrained, clocks, sdc, macros, rtl, power, gatesim, IR drop, LVS and
mutants. The sign-off's DRC had been running for about 85 minutes and had
not reported (run 16's took 4,052 s from the start of the sign-off); the
run's verdict is a failure on slack and electrical whatever DRC gives, and
no generated sign-off record (``scripts/run_record.py``) was written for
it.
