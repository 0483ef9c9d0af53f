Runs 26 to 28: release 1.3 laid out from RTL
=============================================

Release 1.3 carries two RTL changes: the CE interrupt threshold, which the
functional ECO of runs/24 did not close, and the beat count of
``phy_return``, which advanced on dropped beats and so wrote the next line
on a dropped beat's tag one beat rotated. Both went into ``rtl/`` at
aabc931, and the block was laid out again by the flow, with the ECO of
runs/24 set aside (``eco/`` runs at 3ed3230 and is not part of the build).

Bench
-----

The directed cases of ``test=protocol`` that send the next line on a
dropped beat's tag with no other beat between were written from the
interface note. With the old ``phy_return`` in place, four of them fail at
``WINDOW_DEPTH`` 40 and 64, and the sign-off's bench check fails on them::

    FAIL  bench        14 of 15 items passed
          fail run/test=protocol: BENCH FAIL, after: ERROR cycle 1748: beat 0 of request 63
          (... line 00011f8, slot 23, ... check line 010003f field 0): expected ... resp 0, seen ... resp 2

The unprotected read of the data-slot case came back as beats D3, D0, D1
and D2 with OKAY. With the mended RTL all twelve runs pass, and the
protocol run takes 0.53 s instead of 0.26 s. The case with beats at or
above ``WINDOW_DEPTH`` passes on both RTLs, since no line can follow on
such a tag.

Run 26
------

``make signoff THREADS=8`` in a fresh clone of aabc931. Synthesis gave
52,119 cells with buffers and ties (run 23: 51,821). Placement, the tree
and the trunk stage ran as in run 23. The global route read setup
-0.353 ns at ``u_request_tracker.half_offset[24]_reg`` (run 23: -0.158 ns),
on the region-match and offset path of the request tracker, and the
signoff target routed on regardless. The detailed route ended with 0
violations in 833 s.

The extraction after the route read setup +0.027 ns, hold -0.078 ns and 12
slew misses. All twelve were pins of one net, ``net32047``: a buf_8
(``wire32053``) at (1,112.6, 669.1) um, on the write-address logic behind
``u_phy_return.beat_count[0]``, drove a buffer at (127.7, 230.6) um in the
west and two SRAM input buffers at (1,514.9, 219.2) and (1,517.8,
170.1) um in the east over about 2.3 mm of wire, with nine antenna diodes
on it. Slew read 0.77 ns at the west buffer. The ECO rounds held every
net with a diode out of their electrical repair, so the miss stayed, and
round 1's repair with a 20% margin buffered a passing net into three new
misses (``wire32775/X``, 0.75 ns). The verdict then rejected round 1 and
its four hold buffers, and round 2 repeated it. Round 3 repaired
shift-mode hold. The sign-off gave ``SIGNOFF FAIL iecc_checker: 27
passed; failed: electrical``, with 12 slew pins (worst
``place21237/A``, 0.7681 ns) and setup +0.096 ns, hold +0.028 ns.

Run 27
------

Two changes to the ECO rounds (``flow/eco.tcl``), judged on run 26's
routed database:

- Only the nets that miss slew or capacitance on the extraction are
  repaired, with every other net held, and a missing net loses its
  diodes before the repair. The antenna step of the round gives it new
  ones where its new wires need them. A first try (93ed3a1) let the
  resizer buffer ``net32047`` without its diodes: its one buffer, which
  sees no wire on the net that it drives (EST-0027), read 2.46 ns of
  output slew once routed.
- A missing net that reaches over 500 um from its driver gets a buf_8
  halfway to each group of its loads that lies over 300 um away, and
  leaves the resizer's repair (1e5dc7a).

Run 27 copied run 26's build folder into a fresh clone of 1e5dc7a and ran
``make route-eco`` and then ``make signoff THREADS=8`` there. Every stage
up to the detailed route kept run 26's database, since its inputs'
content had not changed, and the ECO stage ran again. The clone was
fast-forwarded to 6a96307 (bench and documents only) before its views
were written, so the run record names that commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - ECO round 1
     - rejected: 15 slew misses after, 12 before
     - 2 repeaters (``eco_repeater_1`` at 1,317.1, 434.7 um for the east
       loads, ``eco_repeater_2`` at 616.3, 453.6 um for the west load), 4
       hold buffers, 34 nets routed with every other net held, 0 markers,
       no diode needed
   * - After round 1 (flow's extraction)
     - setup +0.028, hold +0.083 / +0.028 ns, 15 slew misses
     - setup +0.027, hold +0.083 / +0.028 ns, 0 slew misses
   * - Rounds 2 and 3
     - round 2 as round 1; round 3: 4 shift-mode hold buffers
     - nothing to repair
   * - Sign-off
     - SIGNOFF FAIL, 27 passed (electrical)
     - SIGNOFF PASS, 28 passed
   * - Setup / hold (sign-off)
     - +0.096 / +0.028 ns
     - +0.096 / +0.028 ns
   * - Worst slew
     - 0.7681 ns (``place21237/A``)
     - 0.564 ns (an SRAM data input)

Run 27's own checks all pass: the clock report (skew 0.538 ns slow and
0.224 ns fast, 0 trunk segments off Metal4 and Metal5,
``runs/27_clock_report.txt``), the floorplan and chains (9,863 flops,
1,232 and seven chains of 1,233), the scan shift simulation of the final
netlist, the four-state check, utilization (52.61%) and the views check
(7,789 figures, no failure). ``runs/signoff_record.rst`` is its record,
and ``runs/signoff.csv`` holds its figures. Its sign-off found the lock
not applicable, since the clone lies outside the project's folder. The
release run below compares it.

The worst setup path of run 27 is the ``chk_req_addr[2]`` output
(+0.096 ns). The look-ahead of the CE threshold into
``IRQ_STATUS.CE`` meets setup with the rest.

Release check
-------------

``signoff run signoff/iecc_checker.toml -j 6 --release`` on run 27's build,
from the project's folder at 5b8abff with the lock compared::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.095994 hold_slack_ns=0.027724 ...
    SIGNOFF PASS iecc_checker: 30 passed; not applicable: frozen, rebuilt, levels, faults

While it ran, a make of the bad-input targets in run 27's folder was
started with ``THREADS=4``. The thread count is part of each stage's
stamp, so make began the synthesis again. It was stopped within a
minute, and the files that it had written (the synthesis netlist, its
JSON and reports, the first three databases, their logs and two stamps)
were put back from run 26's folder. The netlist and reports that it
wrote were byte-identical to run 26's, and the final database and GDS
were not touched. Run 28 repeats the release check on a clean build.

Run 28
------

A fresh clone of 6a96307, ``make signoff THREADS=8``, to show that the
committed files rebuild release 1.3 from nothing. It gave ``SIGNOFF PASS
iecc_checker: 28 passed`` with every own check passing, and the same
figures as run 27: its ``runs/signoff.csv`` equals run 27's, its sign-off
record differs from run 27's only in the stages' times, and its clock
report excerpt and the figures of ``scripts/integration_figures.py`` on
its views are identical. Its ECO round 1 placed the same two repeaters
and four hold buffers. Each own check on a bad input was then run in its
folder (``make -k reset-domain-bad ... trunk-check-bad THREADS=8``):
ten of the twelve targets passed (each check failed on its bad input),
and two stopped in their own damage step before the check could judge
anything. ``scan-sim-broken`` traced the chain from ``scan_in[3]`` and met
the port buffer, so it traced no cell and stopped (``Empty command
name``), and the ``pin`` case of ``clock-report-bad`` could not move a
trunk buffer that the trunk stage had left FIRM (ODB-0359). The tracing
now passes through buffers and stops with a message when it traces fewer
than three cells, and the damage step sets the buffer PLACED before
moving it. Run again in the same folder, both targets pass: the broken
chain gives ``SCAN FAIL 138 mismatches`` with ``SCAN MISMATCH chain 3``,
and the moved buffer ``FAIL: 2 tree nets are open``. The release check, ``signoff run signoff/iecc_checker.toml -j 6
--release`` on its build from the project's folder at ad36115 with the
lock compared, gave ``SIGNOFF PASS iecc_checker: 30 passed`` with the same
figures.

Not checked
-----------

- A dropped beat between two beats of one line, and a check beat for a
  slot whose fetch is waiting on ``chk_req`` but not yet accepted, are in
  no directed case, and the interface note does not say what either
  does. The mended RTL keeps a line whole around a dropped beat and
  counts a fetch as outstanding from its handshake.
- The repeater rule of the ECO rounds has met one net (``net32047``).
