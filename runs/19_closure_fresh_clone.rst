Run 19: the branch flow from a fresh clone, to sign-off
========================================================

A full ``make signoff THREADS=8`` in a fresh clone of cffaa54 (branch
``read-reset-slverr``: the RTL of 260073d, the flow of dea1253; cffaa54
adds only run 18's record), with nothing pulled into the clone during the
run. It repeats run 18, which the machine stop cut off in detailed
routing (runs/18), so that one run gives every figure from synthesis to
the sign-off.

Up to global route the run gave run 18's lines to the digit (the stages
run with pinned thread counts)::

    East branch, 11 stages: 1.575 to 1.593 ns
    Hold repair guard: 20 nets of 18 input ports under 1.0 ns of setup slack held out of the first hold repair
    [INFO RSZ-0032] Inserted 1905 hold buffers.
    Before the shift hold repair: shift-mode hold WNS 0.091 ns (slow) -0.034 ns (fast), TNS -0.253 ns (fast)
    After the shift hold repair: shift-mode hold WNS 0.210 ns (slow) 0.078 ns (fast), TNS 0.000 ns (fast)
    Global route, before repair: setup WNS -0.806 ns, TNS -194.7 ns, hold WNS 0.107 ns (slow) 0.042 ns (fast)
    Hold repair guard: 410 nets of 148 input ports under 1.0 ns of setup slack held out of the first hold repair
    Global route: overflow 0, setup WNS -0.354 ns, TNS -1.5 ns, hold WNS 0.107 ns (slow) 0.080 ns (fast), trunk guides off Metal4 and Metal5 0

Stage times: tree 611 s, shift-mode hold 77 s, global route 1,965 s,
detailed route 4,009 s, ECO rounds 1,049 s, 1,175 s and 68 s, finish
187 s; the sign-off's DRC took 3,813 s. The run, sign-off included, took
about 4 h 55 min.

Detailed routing gave run 18's violation counts (27,262 in the first
iteration, 0 at the end) and its antenna rounds, then a second antenna
round (55, 3, 5, 0).

ECO
---

::

    Before the ECO: setup WNS -0.374 ns, TNS -0.85 ns (slow), hold WNS 0.140 ns (slow) 0.025 ns (fast), 8 slew and 0 capacitance violations
    ECO: 212 nets with antenna diodes held in the electrical repair
    ECO: 21 instances new, moved or resized, 0 nets with skewed wires, 46 nets routed afresh
    ECO route (route, session 3): 85 nets routed with every other net held, 2 DRC violations, 181 s
    After the ECO: setup WNS -0.456 ns, TNS -0.50 ns (slow), hold WNS 0.140 ns (slow) 0.025 ns (fast), 2 slew and 0 capacitance violations
    ECO FAIL: 2 DRC violations left by the router, setup WNS -0.456 ns after, -0.374 ns before; routed database handed on unchanged

    (round 2, setup margin 0.10 ns, on the same routed database)
    ECO: 30 instances new, moved or resized, 0 nets with skewed wires, 63 nets routed afresh
    ECO route (route, session 3): 118 nets routed with every other net held, 3 DRC violations, 276 s
    After the ECO: setup WNS -0.347 ns, TNS -0.35 ns (slow), hold WNS 0.140 ns (slow) 0.025 ns (fast), 2 slew and 0 capacitance violations
    ECO FAIL: 3 DRC violations left by the router; routed database handed on unchanged

    (round 3, shift mode)
    ECO: nothing to repair

Both functional rounds were rejected, so the finish stage and the
sign-off read the routed database before the ECO. The markers left were
shorts and a spacing between ECO nets and held wiring on Metal2 (round 2:
``clock_gate_287_leaf_48_clock`` against ``net29655`` near x 107 um,
y 1,225 um), the same kind of miss as the shift-round trial of runs/18:
the held clock wires leave a new cell's pin no clean access. The resizer
could not mend the R-register path by sizing (-0.374 to -0.347 ns at
best).

Sign-off
--------

::

    SIGNOFF FAIL iecc_checker (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  electrical   15 of 19 items passed, 777 s
            fail slew/func/slow_1p08V_125C: 8 pins over; worst wire28816/A 1.052 ns (at most 0.6), _46112_/Y 1.052 ns (at most 0.6)
            fail slew/func/typ_1p20V_25C: 2 pins over; worst wire28816/A 0.6241 ns (at most 0.6), _46112_/Y 0.6239 ns (at most 0.6)
    FAIL  slack        41 of 42 items passed, 779 s
            fail setup/func/slow_1p08V_125C: -0.37423 ns (at least 0), u_read_output.read_pointer[0]_reg/Q to axi_rdata[52]_reg/D; 3 of 20555 endpoints miss, by 0.8506 ns in all
    PASS  drc          3 of 3 items passed, 3813 s

Every other check passed: LVS, routing, antenna, parasitics, IR, power
(78.3 mW), gate-level simulation, clocks, crossings, bench, coverage,
mutants (survivors 106 and 108, as on main) and the rest. Hold is met in
both modes at every corner (+0.025 ns at the fast corner), so the
shift-mode miss of run 17 is closed by the tree stage's shift-mode
repair.

The setup path (``timing/func/slow_1p08V_125C/setup.rpt`` of the run)
leaves ``read_pointer[0]_reg/Q`` at 2.204 ns and reaches the first select
gate at 6.448 ns, through ten buffers in series (``fanout26415``,
``place23641`` to ``place23616``), each loaded with five to eight pins of
the head-select muxes: the placement's repair buffered the pointer's net
as a chain across the FIFO entries. The slew misses lie on the same
logic: ``_46110_`` to ``_46112_`` and ``wire28816`` form the head-select
cone of an R-register bit (through ``_46114_`` and ``place18100`` they
drive the D input of ``axi_rdata[18]_reg``), and ``_44976_`` is on the
reported setup path itself. So both sign-off misses are the one cause
that the trial above takes at the RTL.

Own checks
----------

- Clock report, slow: late insertion 1.522 / 1.773 / 2.051 ns, skew
  0.529 ns (run 17: 0.637 ns); east output registers 1.522 to 1.540 ns.
  Fast: 0.690 / 0.818 / 0.990 ns, skew 0.300 ns. Trunks: 282 segments
  off Metal4 and Metal5 beyond pin access (29 on Metal2, 253 on Metal3),
  so the report fails on the trunk rule only.
- ``SCAN PASS``, ``XCHECK PASS 400 cycles after release``, ``VIEWS PASS:
  3895 figures compared, 0 failures``; floorplan and chain check on the
  final database: every item passes (utilization 52.58%, 9,826 scan flops
  in chains of 1,228 or 1,229).

``runs/signoff_record.rst`` and ``runs/signoff.csv`` keep run 16's
record; run 19's generated record was not committed, since the run did
not pass.

Trial beside the run: a copy of the read pointer for each slice
---------------------------------------------------------------

The worst path of the global route, as in run 17's sign-off, runs from
``u_read_output.read_pointer[0]_reg`` to the R register
(``axi_rdata[50..52]_reg``): one register selects the FIFO head for all
139 bits of eight entries. Branch ``read-pointer-slices`` (5218fae, on
top of cffaa54) gives each 18-bit slice of the head select its own kept
copy of the pointer. Lock, design, bench, coverage and mutants pass on it
(``make function``; the same two survivors as before). Its flow ran to
global route only, in a clone of its own at the same thread counts,
beside this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (cffaa54)
     - Trial (5218fae)
   * - Cells at synthesis (with buffers and ties)
     - 51,924
     - 51,829
   * - Hold buffers at the tree stage
     - 1,905
     - 1,662
   * - Shift-mode hold before its repair (fast)
     - -0.034 ns
     - +0.034 ns
   * - Global route before repair
     - -0.806 ns (``read_pointer[0]`` to ``axi_rdata[50]``)
     - -1.139 ns (``cb_write_addr[2]`` to ``u_ordered_window`` entries)
   * - Global route after repair
     - -0.354 ns, TNS -1.5 ns (``axi_rdata[52]``)
     - -0.118 ns, TNS -0.7 ns (``chk_req_addr[16]`` output only)

In the trial no R-register path is among the misses at global route;
what is left are east outputs, whose branch is later since 18c0550. The
placement differs as a whole between the two (the netlists differ), so
the trial shows that the select no longer binds, not that every other
figure follows from the change. It has not been routed. It stays on its
branch: an RTL change needs its own full run, and this run decides
whether it is needed.
