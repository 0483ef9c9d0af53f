Run 20: a copy of the read pointer for each slice, SIGNOFF PASS
================================================================

How it was run
--------------

In a clone of cffaa54 (branch ``read-reset-slverr``), commit 5218fae
(branch ``read-pointer-slices``: a kept copy of the read pointer for each
18-bit slice of the FIFO head select in ``rtl/read_output.sv``) was made
before any stage ran. ``make build/iecc_checker/5_1_grt.odb THREADS=8``
ran the flow to global route as the trial of runs/19; then ``make signoff
THREADS=8`` in the same clone resumed from detailed routing, with nothing
changed in between. Every stage ran at its pinned thread count. The reason
for the RTL change is run 19's sign-off report (runs/19: setup -0.374 ns
from ``read_pointer[0]_reg`` through a chain of ten buffers to the R
register, and the eight slew pins on the same head-select cone) and run
17's (runs/17: the same start point).

Flow
----

::

    Cells at synthesis (with buffers and ties): 51,829; the size check counts 41,527 cells, 781,640 um2 (52.54% of the fixed core)
    East branch, 11 stages: 1.570 to 1.594 ns
    Hold repair guard: 22 nets of 19 input ports under 1.0 ns of setup slack held out of the first hold repair
    [INFO RSZ-0032] Inserted 1662 hold buffers.
    Before the shift hold repair: shift-mode hold WNS 0.034 ns (fast)
    After the shift hold repair: shift-mode hold WNS 0.238 ns (slow) 0.080 ns (fast), 93 buffers
    Global route, before repair: setup WNS -1.139 ns (cb_write_addr[2] to u_ordered_window entries)
    Global route: overflow 0, setup WNS -0.118 ns, TNS -0.7 ns, hold WNS 0.108 ns (slow) 0.068 ns (fast), trunk guides off Metal4 and Metal5 0

The global route's verdict reads ``fail`` (setup below +0.10 ns), and the
signoff target routes on with ``ROUTE_FORCE`` as it always does; the
verdict stands here. The paths left at global route were the
``chk_req_addr`` outputs of the east branch only; no R-register path was
among them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Clock tree and repair
     - 593
   * - Shift-mode hold repair
     - 66
   * - Global route and repair
     - 1,918
   * - Detailed route
     - 3,293
   * - ECO rounds 1, 2 and 3 (extraction and analysis only)
     - 58, 59, 60
   * - Fill, GDS, extraction
     - 174

Detailed-route violations by iteration: 25,374, 6,671, 5,571, 122, 13,
1, 1, 0; antenna rounds 676, 49, 23, 0.

ECO
---

All three rounds found nothing to repair on the extraction, so the routed
database went to the finish stage unchanged and the held-wiring DRC
problem of run 19's ECO did not arise::

    Before the ECO: setup WNS 0.047 ns, TNS 0.00 ns (slow), hold WNS 0.171 ns (slow) 0.054 ns (fast), 0 slew and 0 capacitance violations
    ECO: nothing to repair
    ECO PASS: no violation on the extraction, routed database kept

Sign-off
--------

::

    SIGNOFF PASS iecc_checker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- Setup, worst: +0.0465 ns at the slow corner, ``chk_req_addr[16]_reg``
  to its output port (an east output, design-review row 25). Fast corner
  +1.390 ns, typical +0.915 ns.
- Hold, worst: +0.0535 ns at the fast corner (``cb_write_data[5]_reg`` to
  a check-line SRAM input); the shift mode +0.0535 ns at the fast corner.
- Worst slew 0.543 ns (``_41382_/B1``), under the 0.6 ns limit; no
  capacitance miss.
- Power 78.87 mW (macros 27.25 mW, clock 17.67 mW), IR drop 1.27 mV
  (0.105%); 0 DRC markers, 0 router violations, LVS clean.
- Mutants: 100% killed by the sign-off's count; the project's own mutant
  run keeps survivors 106 and 108, as on the branches before.

The full list of figures is the generated ``runs/signoff_record.rst``
(commit 5218fae) and ``runs/signoff.csv``.

Own checks
----------

- Clock report, slow: early / median / late insertion 1.518 / 1.830 /
  2.094 ns, skew 0.577 ns (at most 0.6); east output registers 1.518 to
  1.541 ns. Fast: 0.690 / 0.819 / 0.937 ns, skew 0.248 ns. 9,847 flops
  and 16 macro clock pins measured.
- Trunks: 222 segments off Metal4 and Metal5 beyond pin access (201 on
  Metal3, 21 on Metal2; run 16: 322, run 19: 282). The clock report
  fails on the trunk rule only; ``clock_trunk`` stays in signoff/pending.
- ``SCAN PASS``, ``XCHECK PASS``, ``VIEWS PASS: 3895 figures compared, 0
  failures``; the floorplan and chain check on the final database passes
  every item.

What it decides
---------------

Run 19 (the same flow without the pointer copies) failed on setup and
slew at the head select; this run, with only the RTL change between them,
passes with the R register off the list of worst paths at every stage
from global route on. The placement differs as a whole between the two
runs (the netlists differ), so the other figures (east outputs now the
worst path, fewer hold buffers, fewer trunk segments) are what this run
gave, not effects shown to follow from the change. The branch was merged
to main (61de084), whose later commits change only documents and
records; run 21 repeats the whole flow from a fresh clone of main.
