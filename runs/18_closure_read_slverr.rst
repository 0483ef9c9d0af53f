Run 18: run 17's misses taken at their causes, on branch read-reset-slverr
==========================================================================

Run 18 takes the design-review row 23 change (branch
``read-reset-slverr``, RTL unchanged since 260073d) through the flow again,
with a fix at the cause of each miss of run 17 (runs/17). It was started
as ``make signoff THREADS=8`` in a fresh clone of 18c0550 and stopped in
its first global route, when a trial showed that the shift-mode hold
miss needed a repair before routing (below). Commits 182a108 and dea1253
were pulled into the clone and ``make signoff`` went on: synthesis,
floorplan, scan and placement were kept, their stamps being unchanged,
and everything from the clock tree on ran again at dea1253.

Causes and fixes
----------------

Clock skew (own clock report, run 17: 0.637 ns, limit 0.6 ns)
  The 35 east output registers landed at 1.413 to 1.433 ns extracted,
  0.637 ns ahead of the latest flop (``alloc_line_addr`` registers at
  2.050 ns), while the east outputs kept 0.19 ns of setup slack at the
  sign-off. The tree stage now builds the east branch at 1.52 to 1.62 ns
  on its estimate instead of 1.45 to 1.60 ns (18c0550): 11 stages
  instead of 10, 1.575 to 1.593 ns on the estimate.

Shift-mode hold on ``csr_*`` (run 17: -0.011 ns at the fast corner)
  The shift SDC times every tester input from the register nearest the
  core tree's mean arrival; the functional SDC times ``csr_*`` from the
  lite branch's mean, which the fast corner reads about 0.16 ns later.
  Every flow repair timed the functional mode, so these five paths were
  never repaired. A session of its own after the tree
  (``flow/shift_hold.tcl``, dea1253) reads the shift SDC alone and
  repairs hold there with the tree's 0.08 ns margin, before routing.

  Two findings came out of the trials on the way:

  - With both corners loaded, the fast scene reads ``lite_clk``'s
    generated clock path with the slow corner's delays (capture at
    1.42 ns where the fast corner gives 0.87 ns on run 17's database). A
    core-clock reference added to ``csr_*`` in a functional session read
    -0.56 ns there, so that route was dropped; the shift SDC has one clock
    and no generated clock, and is timed correctly with both corners.
  - The SDC's input references (``at_mean_arrival``) take the register
    nearest the mean when the SDC is read. The ECO read its SDC before its
    SPEF, so it took another register (0.76 ns at the fast corner against
    the sign-off's 0.705 ns) and read ``csr_araddr[11]``'s shift hold at
    +0.04 ns where the sign-off gives -0.01 ns. The ECO now reads the SPEF
    first, as the sign-off does (182a108).

ECO (run 17: rejected; its trial with the diode nets held: -0.036 ns)
  Antenna-diode nets are held in the ECO's electrical repair (210db0b,
  runs/17). The resizer sees no wire on the nets it creates, so a repair
  that meets on its own view loses slack once routed. The ECO now runs
  in three rounds, each on the one before's routed database and its own
  extraction: two functional rounds, the second with a setup margin of
  0.10 ns, and a hold round in the shift mode (18c0550, 182a108).

Hold delay cells on input nets
  In run 17 the tree stage's hold repair put 0.64 ns and 0.76 ns delay
  cells on the nets of ``chk_inv_valid`` and ``req_addr[16]`` (setup
  -0.15 ns at ``inv_load_reg`` at the sign-off). The guard of the global
  route's first hold repair (36adc10) now guards the tree stage's first
  hold repair too (18c0550). The commit message's comparison (606 hold
  buffers and +0.015 ns after the tree, against 1,913 and -0.125 ns in
  run 17) set a 4-thread trial against an 8-thread run; at 8 threads run
  18's tree stage placed 1,905 hold buffers and read -0.125 ns, so the
  guard's effect is not shown by that figure.

Trials
------

All on copies of run 17's databases, by the stage's script alone, not by
``make``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Tree stage at 18c0550, 4 threads, run 17's placement
     - east branch 11 stages, 1.575 to 1.592 ns (estimate); leaf drivers
       1.669 to 2.084 ns after padding
   * - ECO round 2, setup margin 0.05 ns, on the round-1 trial database
       (setup -0.036 ns)
     - 1 cell resized, +0.057 ns on the resizer's view, -0.007 ns routed
       (``axi_rdata[51]``), 0 DRC, 920 s
   * - ECO round 2, setup margin 0.10 ns, same input
     - 3 cells resized, +0.124 ns routed, 0 DRC, no clock net rewired,
       1,430 s
   * - ECO shift round, SDC read before the SPEF
     - hold -0.010 ns not seen (+0.029 ns read): nothing repaired
   * - ECO shift round, SPEF read first
     - -0.010 ns seen, 8 delay cells, +0.021 ns, but 2 shorts between
       ``csr_wdata[19]`` and ``clock_gate_197_leaf_6_clock`` left after
       three route sessions: ECO FAIL, database handed on. Moving the cell
       2.4 um aside (the legalizer put it back) and holding the port nets
       (the delay cells then went behind the input buffers, and four
       shorts against other lite-branch clock wires were left) did not
       clear it; neither was kept.
   * - Shift-mode hold session on the tree trial's database
     - -0.034 ns before (``read_index[9]``), 54 buffers, +0.082 ns after
       (fast), +0.246 ns (slow)

The run
-------

::

    East branch, 11 stages: 1.575 to 1.593 ns
    Hold repair guard: 20 nets of 18 input ports under 1.0 ns of setup slack held out of the first hold repair
    Before the shift hold repair: shift-mode hold WNS 0.091 ns (slow) -0.034 ns (fast), TNS -0.253 ns (fast)
    After the shift hold repair: shift-mode hold WNS 0.210 ns (slow) 0.078 ns (fast), TNS 0.000 ns (fast)
    Global route before repair: setup WNS -0.806 ns
    Global route: 410 nets of 148 input ports held out of the first hold repair
    fail: Global route: overflow 0, setup WNS -0.354 ns, TNS -1.5 ns, hold WNS 0.107 ns (slow) 0.080 ns (fast), trunk guides off Metal4 and Metal5 0

The worst paths at global route ran from
``u_read_output.read_pointer[0]_reg`` to ``axi_rdata[52]_reg`` (-0.35 ns):
the pointer selects among the eight FIFO entries for all 139 bits of the
R register, and the placement's repair had built its net as a chain of
about eleven buffers. Next came ``unmapped_reg`` (-0.11 ns),
``r3_check_addr`` and the ``chk_req_*`` output registers (-0.07 ns, the
east branch now being later). As in runs 16 and 17 the verdict's miss
does not stop ``make signoff``, which routes on to the ECO.

Detailed routing left violations by iteration of 27,262, 7,098, 5,856,
85, 1, 1 and 0, and the antenna repair's rounds 988, 83, 59 and 0. The
machine was stopped during the second antenna round (two diodes), and
every result of the run was lost with it, so run 18 reached no ECO and
no sign-off. Its figures above are the ones it logged; the next run
(runs/19) repeats it from a fresh clone of the same flow.
