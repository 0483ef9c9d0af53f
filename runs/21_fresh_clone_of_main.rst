Run 21: one make signoff from a fresh clone of main, SIGNOFF PASS
==================================================================

How it was run
--------------

A full ``make signoff THREADS=8`` in a fresh clone of 61de084 (main: the
RTL and flow of 5218fae, with records and documents on top), with nothing
pulled into the clone during the run and nothing run in it before. It
repeats run 20, which was run to global route and then resumed from
detailed routing in the same clone, so that one ``make`` gives every
figure from synthesis to the sign-off.

Every stage gave run 20's lines to the digit (the stages run with pinned
thread counts)::

    Cells at synthesis (with buffers and ties): 51829
    East branch, 11 stages: 1.570 to 1.594 ns
    Hold repair guard: 22 nets of 19 input ports under 1.0 ns of setup slack held out of the first hold repair
    [INFO RSZ-0032] Inserted 1662 hold buffers.
    Before the shift hold repair: shift-mode hold WNS 0.195 ns (slow) 0.034 ns (fast), TNS 0.000 ns (fast)
    [INFO RSZ-0032] Inserted 93 hold buffers.
    After the shift hold repair: shift-mode hold WNS 0.238 ns (slow) 0.080 ns (fast), TNS 0.000 ns (fast)
    Global route, before repair: setup WNS -1.139 ns, TNS -301.5 ns, hold WNS 0.089 ns (slow) 0.006 ns (fast)
    Global route: overflow 0, setup WNS -0.118 ns, TNS -0.7 ns, hold WNS 0.108 ns (slow) 0.068 ns (fast), trunk guides off Metal4 and Metal5 0

The global route's verdict is a fail (setup short of the +0.10 ns that the
flow asks for at that stage, on the ``chk_req_addr`` outputs only), and
``make signoff`` routes on regardless (``ROUTE_FORCE``); the verdict
stands here and in the generated record.

Detailed-route violations by iteration: 25374, 6671, 5571, 122, 13, 1, 1,
0; antenna rounds 676, 49, 23, 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Clock tree and repair
     - 601
   * - Shift-mode hold repair
     - 83
   * - Global route and repair
     - 1,680
   * - Detailed route
     - 3,226
   * - ECO rounds 1, 2 and 3, each with its extraction
     - 121, 117, 106
   * - Fill, GDS, extraction
     - 235
   * - Slow and fast timing views, each in its own session
     - 95, 47
   * - Sign-off (``signoff run --record``)
     - about 3,500 (its DRC item 3,479)

ECO
---

All three rounds found nothing to repair, so the finish stage read the
routed database unchanged::

    Before the ECO: setup WNS 0.047 ns, TNS 0.00 ns (slow), hold WNS 0.171 ns (slow) 0.054 ns (fast), 0 slew and 0 capacitance violations
    ECO: nothing to repair
    (round 2: the same lines)
    Before the ECO: setup WNS 6.830 ns, TNS 0.00 ns (slow), hold WNS 0.195 ns (slow) 0.054 ns (fast), 0 slew and 0 capacitance violations
    ECO: nothing to repair

The finish stage's own line, on the kit's libraries at nominal
extraction (not the sign-off's view)::

    Final, slow corner: setup WNS 0.071 ns, hold WNS 0.103 ns
    Final, fast corner: setup WNS 1.383 ns, hold WNS 0.045 ns

Sign-off
--------

::

    SIGNOFF PASS iecc_checker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    output_setup/func/slow_1p08V_125C 0.046503 ns (at least 0), chk_req_addr[16]_reg/Q to chk_req_addr[16]
    setup/func/slow_1p08V_125C 0.076792 ns (at least 0), phy_data[54] to cb_write_data[54]_reg/D
    hold/func/fast_1p32V_m40C 0.053517 ns (at least 0), cb_write_data[5]_reg/Q to u_check_line_buffer.g_slice[0].u_sram.u_macro/A_DIN[5]
    hold/shift/fast_1p32V_m40C 0.053525 ns (at least 0), cb_write_data[5]_reg/Q to u_check_line_buffer.g_slice[0].u_sram.u_macro/A_DIN[5]
    removal/func/fast_1p32V_m40C 0.32221 ns (at least 0), u_core_reset_sync.second_stage_reg/Q to u_control_regs.unmapped_reg/RESET_B
    slew/func/slow_1p08V_125C 0 pins over; worst _41382_/B1 0.5434 ns (at most 0.6)
    capacitance/func/slow_1p08V_125C 0 pins over; worst u_check_line_buffer.g_slice[3].u_sram.u_macro/B_DOUT[3] 8.204 fF (at most 64)
    port_skew/func/slow_1p08V_125C/core_clk 0.28122 ns (at most 0.5), chk_req_addr[7]_reg/CLK at 1.403, mean 1.685; 0 of 539 port registers over
    drop/VDD 0.10542 % (at most 2), 1.26 mV at clock_leaf_181 (93.077, 1266.75)
    drop/VSS 0.085667 % (at most 2), 1.03 mV at clock_level_2_15 (95.28, 1255.35)
    power total 78.87 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  drc          3 of 3 items passed, 3479 s
    PASS  mutants      2 of 2 items passed, 1569 s
            note: survivor 106 (control): rtl/check_line_directory.sv:265: u_check_line_directory.slot_stale is never reset
            note: survivor 108 (control): rtl/check_line_directory.sv:221: 'slot_count[i] == 7'd1' stuck at 1, in the logic of u_check_line_directory.g_slot[8].count_zero_next

Every check passed: LVS, routing, antenna, parasitics, IR, power, gate-level
simulation, equivalence, clocks, crossings, bench (15 of 15), coverage,
mutants and the rest. The sign-off's figures are run 20's to the last
digit; ``runs/signoff.csv`` is unchanged, and ``runs/signoff_record.rst``
is this run's (generated at 61de084; only the stage times and the RTL
simulation time differ from run 20's). ``make signoff`` itself ended with
an error, as it should, because the own clock report fails on the trunk
rule (below). The run took about 3 h 11 min, sign-off included.

Own checks
----------

- Clock report (``runs/21_clock_report.txt``), slow: late insertion
  earliest / mean / latest 1.518 / 1.830 / 2.094 ns, skew 0.577 ns; macro
  clock pins 1.560 to 1.699 ns, leading the flop mean by 0.131 to
  0.270 ns; east output registers 1.518 to 1.541 ns; 39 sinks outside the
  planned window of 1.60 to 2.15 ns (the 35 east output registers, and 4
  sinks between 1.55 and 1.60 ns). Fast: 0.690 / 0.819 / 0.937 ns, skew 0.248 ns. 9,847 flops and 16
  macro clock pins, no open tree net, tree nets unannotated 0.
- Trunks: 222 segments off Metal4 and Metal5 beyond pin access (201 on
  Metal3, 2,433.4 um; 21 on Metal2, 204.7 um), against 233,395.7 um of
  trunk on Metal4 and Metal5 at 0.40 um. The clock report fails on that
  rule only; ``clock_trunk`` stays in signoff/pending.
- ``SCAN PASS`` (8 chains, 1,230 and 7 x 1,231 flops, 256 bits compared
  on each), ``XCHECK PASS 400 cycles after release``, ``UTILIZATION
  PASS`` (52.54%), ``VIEWS PASS: 3895 figures compared, 0 failures``; the
  floorplan and chain check on the final database passes every item.
- ``make views-check-bad``'s commands, run by hand on the run's views,
  failed as they should on the shifted arc only::

      FAIL slow clock to axi_rvalid rise: view 2.73130, block 2.59546 (+5.23%), at 0.03585 pF; earliest 2.53822 ns is not in the model
      VIEWS FAIL: 3895 figures compared, 1 failures

- ``scripts/integration_figures.py`` on the run's views printed the
  figures of doc/integration.rst and doc/release_notes.rst. Before that
  it was seen to fail (exit 1) on a block timing file with an unparsed
  line, and ``scripts/clock_report_excerpt.sh`` on a folder without the
  clock reports.

Release bar
-----------

``signoff run signoff/iecc_checker.toml --release -j 15 --out
build/signoff/release`` on this run's build, from the project's working
folder at 61de084 plus the records and documents of the next commits (not
yet committed then), where the locked limits are compared (about
1,020 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1020 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS iecc_checker: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 17 figures with ``runs/signoff.csv``
(run 20's, equal to run 21's). The DRC notes are not verdicts: the kit's
extra rules and density were not run here by other means either.
