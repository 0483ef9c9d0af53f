Specification of iecc_checker
=============================

The block checks inline-ECC reads for one LPDDR4 x16 channel. The
controller front end hands it read requests in issue order. The scheduler
returns data lines and check lines tagged and out of order. The block pairs
each data line with its check field, corrects single-bit errors, marks
double-bit errors with SLVERR and sends the line on an AXI4 R channel in
request order. It runs at 133 MHz (7.52 ns) on IHP SG13G2 under the
automotive grade rules, with eight two-port SRAM macros.

What is visible at the ports and registers is defined in *Interface of
iecc_checker*. This note covers the inside of the block, its budgets,
floorplan and clocking, and how it is verified. One level is hardened
(``iecc_checker``), so there are no partition budgets.

Units
-----

=====================  ===========================================================================
Module                 Contents
=====================  ===========================================================================
request_tracker        Input skid register, layout table registers, region lookup (16 base and
                       limit compares), line offset, check-line address and field index (divide
                       by 8 or by 14). ``req_ready`` counts slots promised to requests in flight.
check_line_directory   64 check slots, each with a 26-bit line tag, valid, present, stale, a beat
                       count and a 7-bit reference count. One-cycle lookup and allocation. Fetch
                       queue to ``chk_req`` and invalidations from ``chk_inv``.
ordered_window         ``WINDOW_DEPTH`` entries in request order, each with line address (26 bits,
                       for the log), ID, mode, check slot, field index and beat count. Head
                       pointer and retire issue.
phy_return             Capture of the PHY beat at the east edge, tag decode, a beat count of the
                       beats taken, and the buffer write one cycle later.
staging_buffer         Four macros at address {window slot, beat}. Macro k holds beat bits
                       32k+31 to 32k.
check_line_buffer      Four macros at write address {check slot, beat}, a read address for each
                       macro, and check_field_unpacker.
ecc_decoder            Two (72,64) decoders and one (137,128) decoder on each beat, in a syndrome
                       stage and a correction stage.
read_output            Credit-counted beat FIFO (eight beats) and the registered R channel.
control_regs           AXI4-Lite slave on lite_clk. ``CTRL``, interrupt registers, counters, error
                       log, phase-error detection and drain counter on core_clk.
Wrappers               ``sram_2p_256x32``, ``clock_gate`` (sg13g2_slgcp_1), ``reset_sync`` and
                       ``run_sync``.
=====================  ===========================================================================

Pairing
-------

Pairing is by slot, not by address. A request that finds its check line in
the directory takes that slot and raises its reference count. A miss
allocates a free slot, writes the tag and queues a fetch tagged
``{1, slot}``. The window entry stores only the six-bit slot, so no state is
broadcast to all entries when a check line returns. The 64-entry compare
sits in the directory on the request side, in one area. Every window entry holds at most one slot, so a
free or reclaimable slot exists whenever the window has a free entry.

An entry is complete when its four data beats are in and its slot is
present, or when its line is unprotected or unmapped (such entries hold no
slot). Only the head and the entry behind it are examined for retirement.

A slot's count rises on a hit or an allocation and falls when an entry
issues its fourth staging read. Both in one cycle leave it unchanged. The
window entry is freed at that same issue and never earlier, because a
reused window slot would otherwise receive new beats over unread ones. A
slot is freed when its count is zero and no fetch of it is outstanding.

An invalidation marks every valid slot with that address stale, whether
present or still being fetched. Entries that already hold the slot keep
its copy, new requests miss it, and it is freed when its count reaches
zero. ``chk_inv_ready`` stays low until every earlier request has passed
the directory and had its fetch accepted. The rules that the write path and
the scheduler must follow are in *Integration notes for iecc_checker*.

Timing structure of the directory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first placement missed 7.52 ns by 0.52 ns on two paths (runs/02), and
the RTL was changed for both.

- The tracker computes the check-line address one stage early and hands the
  next lookup address to the directory, which compares all 64 tags with it
  and registers the match bits. A slot allocated in the same cycle takes its
  match from one compare of the old and the new lookup address, so a
  request to a line that the previous request allocated still hits.
- A fetch leaves through a head register beside the directory and a skid
  buffer at the east pins, so ``chk_req_valid``, ``chk_req_addr`` and
  ``chk_req_tag`` come from flops and ``chk_req_ready`` loads only the port
  and skid flops. Both stages count as not yet accepted for the
  invalidation rule.
- Each slot keeps a registered count-is-zero flag for the free-slot choice,
  the window keeps the examined entry in a register of its own, and the
  region priority is split over two tracker stages.

Acceptance to lookup stays at five cycles, so the head can still be
complete at ``A(n) + 8``.

Run 09's sign-off still missed setup by 0.40 ns at the region stage
(``s0_line`` to ``r1_upper_check``). One bit of ``s0_line`` drove all 32
base and limit compares through five buffers, and the winner of each
level of the priority tree drove 54 multiplexer selects. The stage was
changed again, with the same cycle-level behaviour.

- The compares take the line from four copies of ``s0_line``, one for each
  group of four regions, so each copy drives eight compares.
- The priority tree stops at the lowest match in each group. The four
  winners are registered, and the offset stage picks the first matching
  group ahead of its subtraction, where placement left more than a
  nanosecond.
- Every table value that a request uses is still read in the one region
  cycle, so a table write never splits a request.

Retire pipeline
---------------

The retire path handles one beat a cycle. Cycles are counted from the
cycle in which the head is complete.

=====  =====  ====================================================================
Stage  Cycle  Work
=====  =====  ====================================================================
H      0      Read addresses and enables go to the macros from registers prepared
              one cycle earlier. The check-line buffer is read with beat 0 only.
A      1      Macro access (clock to DOUT 5.25 ns at the slow corner). DOUT is
              captured in registers placed at the macro pins.
U      2      Check field unpacked. Data and field move to the decoder.
S      3      Syndromes (two 8-bit or one 9-bit) and overall parity.
C      4      Correction, error class, RRESP, and error events to control_regs.
              The R output register or FIFO is loaded at the end of this cycle.
O      5      First beat visible on ``axi_r*``.
=====  =====  ====================================================================

The first beat leaves 5 cycles after the head is complete, against a limit
of 6. The unpacked field is held for beats 1 to 3 of the line. The staging
buffer is read once per beat and the check-line buffer once per line, so
back-to-back complete lines leave at one line every four cycles.

Stages A to C never stall. The window issues a beat only with a credit from
read_output. The credit counts beats issued and not yet handed over on the
R channel, which covers the four beats in stages A to C, the R register and
two cycles of credit return. That is seven beats, and the FIFO has eight,
so a low ``axi_rready`` stops stage H before the FIFO can overflow. With
``axi_rready`` high the credit never stops streaming.

Memories
--------

The block holds eight RM_IHPSG13_2P_256x32_c2_bm_bist macros behind the
``sram_2p_256x32`` wrapper. Each buffer uses four of them as one 128-bit
beat of 256 addresses. Its address is {slot, beat}, six bits and two bits,
so 64 lines of four beats fill the macro exactly.

========  ==========================  ==========================================
Port      Use                         Pins
========  ==========================  ==========================================
A         Write, from phy_return      ``A_MEN`` = write enable, ``A_WEN`` = 1,
                                      ``A_REN`` = 0, ``A_BM`` all 1
B         Read, from the retire path  ``B_MEN`` = read enable, ``B_REN`` = 1,
                                      ``B_WEN`` = 0, ``B_DIN`` = 0, ``B_BM`` all 1
Both      Clock                       ``A_CLK`` and ``B_CLK`` on core_clk
Both      Tied                        BIST inputs inactive, ``A_DLY`` and
                                      ``B_DLY`` = 1 as the datasheet requires
========  ==========================  ==========================================

About 2,000 pins are tied over the eight macros, so tie cells are shared up
to the fanout limit of 8.

The macro has no collision logic, so port B must never read a word on the
edge at which port A writes it. The design keeps this by order. A data
entry is read only when complete, and its slot accepts new beats only after
its fourth read has issued. A check slot shows as present only in the cycle
after the write edge of its last beat, so its first read comes one edge
later. It is reused only after its count falls to zero, which is after its
one read.

Check-field unpacker
--------------------

A check line is sixteen 32-bit words. Word ``i`` sits in beat ``i / 4`` of
macro ``i mod 4``. Let ``w`` be the first word of the field. A plain field
``f`` starts at word ``w = 2f`` with no bit offset. A packed field starts at
bit ``36f``, so ``w = f + f / 8`` and the offset in the word is
``4f mod 32``. Every field lies in words ``w`` and ``w + 1``.

For a read, macro ``k`` addresses beat ``w / 4`` of the slot, or
``w / 4 + 1`` where ``k < w mod 4``. The four captured words are then
words ``w`` to ``w + 3`` in rotated order. The unpacker rotates them by
``w mod 4`` and shifts right by the bit offset, and keeps 64 bits (plain)
or 36 bits (packed). For a field in the last beat the beat number wraps
within the slot, and the extra words are ignored.

Packed fields 3, 7 and 10 cross a beat boundary, so their two words come
from different beats:

=====  ============  ===  ============  ========  =====
Field  Bits          w    Beats         Rotation  Shift
=====  ============  ===  ============  ========  =====
3      143 to 108    3    0 and 1       3         12
7      287 to 252    7    1 and 2       3         28
10     395 to 360    11   2 and 3       3         8
=====  ============  ===  ============  ========  =====

Clocks, resets and modes
------------------------

=========  ====================================================  ========  ======
Clock      Source                                                Period    Mode
=========  ====================================================  ========  ======
core_clk   Port ``core_clk``                                     7.52 ns   func
lite_clk   Output of ``u_control_regs.u_lite_clock_gate``        15.04 ns  func
scan_clk   Port ``core_clk``, driven by the tester               40 ns     shift
=========  ====================================================  ========  ======

lite_clk is core_clk with every other pulse removed. The gate enable is
``lite_clk_en`` qualified by the inverse of its value in the previous
cycle, so two high cycles in a row never make a 7.52 ns lite cycle. Such a
phase error sets ``IRQ_STATUS.PHASE``. The generated clock takes edges 1, 2
and 5 of core_clk. Since lite_clk is a branch of the core tree, paths
between the two are ordinary synchronous paths. Only the AXI4-Lite slave
runs on lite_clk. A table write crosses to core_clk as a one-cycle strobe,
and error events never cross at all.

The core reset is asserted asynchronously and released through a two-flop
``reset_sync``. It covers every core_clk register, the table included.
``lite_rst_n`` covers the AXI4-Lite slave only. What each does alone at the
ports is given in the interface note.

An asynchronous assertion changes reset nets and asynchronously reset
registers between clock edges. A register of the other domain that samples
such a signal, or a register that samples one, can be caught in its setup
window while that domain runs on. We keep at least two registers on every
such path, as in a synchronizer.

- Each domain has a run signal from a ``run_sync`` (two flops without an
  asynchronous clear), so it asserts and releases on clock edges. The core
  one samples the synchronized core reset.
- The whole AXI4-Lite slave is reset synchronously by the lite run signal,
  so the lite domain has no asynchronous reset. Its ready, valid and
  interrupt outputs are gated by the run signal, so they drop at the
  second lite edge that samples ``lite_rst_n`` low.
- The lite side reads only four core registers: the core run signal, the
  table read register, a registered copy of the multiplexer over the other
  registers and a registered interrupt line. The registers behind them
  (table, ``CTRL``, interrupt registers, counters, log) are one register
  away, so a value that one of them takes in a core reset settles for a
  cycle before it is read.
- The table read register sits beside the table in request_tracker and is
  reset synchronously by the core run signal. It loads through an AND-OR
  of a one-hot word select, whose flops the lite slave loads at the AR
  handshake and which sit beside the words. The lite side takes the
  register one core cycle after it loads, with no logic on the way but the
  final select, so no core cycle carries the read address or the read data
  across the block. The run signal is low for at least two cycles, so a
  read that could take the register's reset value sees the run signal low
  at its AR handshake or at its response and is answered with SLVERR.
- A read's R response waits one lite cycle after the read takes its
  values, so that a core reset falling in either of the two cycles after
  its AR handshake has reached the lite side and the read ends with
  SLVERR, as a write does.
- A write that meets a core reset is answered with SLVERR. The B response
  waits two core cycles after the table strobe, until a core reset that
  could have cleared the strobe has reached the lite side.

``scripts/reset_domain_check.py`` checks this rule on the netlist.

After a core reset is released the block drains for
``RESET_DRAIN_CYCLES`` = 64. ``req_ready``, ``chk_req_valid`` and
``chk_inv_ready`` stay low and every PHY beat is dropped, so that returns of
commands issued before the reset never land in reused slots. The figure is
derived from LPDDR4 at 800 MT/s (tCK 2.5 ns) and assumes the integration
limits below.

- One read, from its command to the last beat at the DRAM pins, is
  READ-1 and CAS-2 (4 tCK), RL with read DBI (12 tCK), read preamble (2 tCK),
  tDQSCK (3.5 ns at most) and a BL32 burst of 64 bytes (16 tCK). That is
  10 + 30 + 5 + 3.5 + 40 = 88.5 ns.
- We assume at most eight reads, data or check, that have left the
  scheduler and cannot be cancelled by its reset. BL32 reads follow at
  tCCD = 16 tCK (40 ns), so the last ends within 7 x 40 + 88.5 = 368.5 ns.
- We assume the PHY read path (DQS capture, gearbox and read FIFO) adds at
  most 12 core cycles, or 90.2 ns.
- The sum is 458.7 ns, which is 61.0 core cycles. We round up to 64 cycles
  (481.3 ns), and the two synchronizer cycles add to that margin.

A refresh or calibration command queued among those reads counts in the
same bound. If the scheduler or PHY exceed these figures,
``RESET_DRAIN_CYCLES`` in ``iecc_pkg`` is raised to match.

There are two modes. In ``shift``, ``scan_en`` and ``test_mode`` are 1 by
case analysis and scan_clk runs at 25 MHz on the ``core_clk`` port. Every
clock gate is opened through its test enable, and the core reset
synchronizer passes its pin straight through. The lite run flops are scan
flops, so the lite reset needs no bypass. The block has full scan in eight
chains.
In ``func``, ``scan_out`` is held low by ``test_mode``, so it carries no
functional path.

Budgets
-------

Input delays count from the mean clock arrival at the registers. Output
delays count from the clock pin, so insertion delay is spent from them, as
it will be in the SoC timing of the Liberty view. Figures are at the slow
corner with 0.225 ns of setup uncertainty.

============================  ====================================  ===========================
Path                          Arithmetic                            Left
============================  ====================================  ===========================
PHY and ``chk_*`` inputs      7.52 - 4.9 - 0.225                    2.395 ns less setup, with
                                                                    registers at the pins
Fetch outputs                 7.52 - 4.9 - 0.225 - 0.44 - 0.20      1.75 ns of insertion delay
                              (clock to Q derated, output buffer)
``req_*`` inputs              7.52 - 3.4 - 0.225                    3.895 ns
``req_ready``, ``req_slot``   3.895 - 2.2 - 0.44 - 0.20             1.05 ns of wire
``axi_rready``                7.52 - 3.0 - 0.225                    4.295 ns
R channel outputs             4.295 - 2.2 - 0.44 - 0.20             1.45 ns of wire
``lite_clk_en``               7.52 - 3.76 - 0.225                   3.535 ns less the lead of
                                                                    the gate on the mean
``csr_*``                     15.04 - 7.52 - 0.225                  7.295 ns on lite_clk
Macro read                    7.52 - 5.25 x 1.10 - 0.225            1.52 ns for DOUT wire,
                                                                    skew and setup
PHY register to macro DIN     7.52 - 0.225                          Up to 2.2 mm of wire
============================  ====================================  ===========================

Output rows take the latest sink (2.2 ns) as insertion delay. The macro
read takes 5.78 ns derated, and an early macro clock adds up to 0.4 ns to
what is left. At the slow corner the macro needs 1.03 ns of hold on DIN and
0.85 ns on ADDR, over 8 x (32 + 8 + 8 + 2) = 400 input pins. The near ones
get hold delay (see Clock tree).

The late derate on cell delay is 1.10 (5% OCV and 5% for aging) and the
early derate 0.95. Nets take 1.05 and 0.95. Both apply on data and clock
paths. Maximum transition is 0.6 ns on data nets and 0.35 ns on clock nets.
Uncertainty is 0.225 ns for setup and 0.05 ns for hold. Setup is met at the
slow corner (1.08 V, 125 C) and hold at the slow and fast corners.

Floorplan
---------

Each macro is 702.83 x 136.97 um, 96,267 um2, so the eight take
770,133 um2. The outline is a 3:2 rectangle at 52% starting utilization,
counting macros and the standard cells at synthesis. With an estimated
0.60 to 0.75 mm2 of cells the core is (0.77 + 0.69) / 0.52 = 2.81 mm2 at
the middle of that range, which is 2,050 x 1,370 um. The range runs from
1,990 x 1,325 um to 2,095 x 1,395 um. The first synthesis sets the figure,
and the outline is fixed at RTL freeze.

The macros form four pairs, one per 32-bit slice. Staging macro k faces
check-line macro k across an 80 um channel that holds slice k's write bus,
DOUT capture registers and address drivers. About 135 signals run along a
channel (32 DIN, 64 DOUT, four 8-bit addresses and enables) against about
190 Metal3 tracks in its width. In each pair one macro is R0 and the other
MX, so both pin edges face the channel. North pairs have the staging macro
R0 on the edge and the check-line macro MX below it. South pairs have the
staging macro MX on the edge and the check-line macro R0 above it.

Two pairs sit flush along the north edge and two along the south edge. A
row is 2 x 703 + 60 = 1,466 um, with the 60 um gap in the middle. Each pair
is 2 x 137 + 80 = 354 um tall, so the middle band between the rows is
1,370 - 708 = 662 um, of which about 600 um is placeable after the macro
keep-outs. Across the width, 2,050 - 1,466 = 584 um remain for a west strip
of about 330 um and an east strip of about 250 um.

- East strip: PHY capture registers against the ``phy_*`` pins, the write
  pipeline into the four channels, and the fetch and invalidate registers
  against their pins.
- Middle band: check_line_directory and ordered_window, nearer the west,
  with read_output's FIFO and the syndrome stage at its west end.
- West strip: request_tracker with the layout table by the ``req_*`` pins
  (north), the correction stage, counters and log, and the R register by the
  ``axi_r*`` pins (centre).
- South-west corner: the AXI4-Lite slave by the ``csr_*`` pins, with the
  scan pins beside it.
- DOUT leaves the channels through the central gap as well as through the
  west ends, so that neither west neck carries all of it.

=====  ==========================================================  ====
Edge   Ports                                                       Pins
=====  ==========================================================  ====
East   ``phy_*``, ``chk_req_*``, ``chk_inv_*``                     199
West   ``req_*`` (north), ``axi_r*`` (centre)                      189
South  ``csr_*`` and scan (west), ``core_clk`` (central gap),      129
       resets, ``lite_clk_en``
North  None, the macros are flush with this edge                   0
=====  ==========================================================  ====

Power uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The macro supply pins are 112 Metal4 stripes at a 17.7 um pitch
across the full width, with VDD! in a 47 um band and VDDARRAY! in an 84 um
band, both joined to the block VDD. Metal5 straps over each macro cross both
bands, and mirroring swaps the bands, so the straps are placed per
orientation. The macros obstruct Metal1 to Metal4. Signals use Metal1 to
Metal5 only. The block supply pins are on TopMetal1, and TopMetal2 is left
to the SoC. Static IR drop is at most 2% per rail (24 mV at 1.2 V) from the
TopMetal1 pins, at the activity of the workload run.

Clock tree
----------

A trunk runs from the south pin north through the central gap to the middle
of the block, and a balanced tree spreads from there. Every net from the
root to the last buffer level above the leaves is routed on Metal4 and
Metal5 at twice the minimum width (0.42 um).

The limits are 2.7 ns insertion delay and 0.6 ns skew over all sinks,
macros included, but the fetch outputs set the working budget. They allow
1.75 ns at their registers, and sign-off keeps every port register within
0.5 ns of the mean arrival. A gated tree of about seven stages gives 1.9 to
2.0 ns, so we hold the mean at or below 2.1 ns and the latest sink at
2.2 ns.

The fetch and invalidate output registers get their own ungated branch
from the root, built by script before the tree, at 1.45 to 1.75 ns. The
lower end of that window is usable only while the mean stays at or below
1.95 ns, because a port register must be within 0.5 ns of the mean and
within the 0.6 ns skew of the latest sink. At a mean of 2.1 ns the branch
aims at 1.6 to 1.75 ns.

The macro clock pins may arrive up to 0.4 ns before the register mean.
That adds to the DOUT capture margin and takes 0.4 ns off the 1.03 ns DIN
hold. Delay cells at the near macro inputs cover the rest, estimated at 850
to 1,300 cells (about 400 pins at two to three cells each).

Size
----

The target is about 32,000 instances. The tie cells for about 2,000 tied
macro pins and the hold cells bring our estimate near 35,000 at 64 window
entries. The window moves the size most. An entry is about 50 flops
(26 + 8 + 2 + 6 + 4 + 3 bits and valid) with its write select and its share
of the two head read multiplexers, roughly 90 instances, so the accepted
range of 40 to 64 entries spans about 2,200. Throughput does not change
across the range, only the tolerated reorder depth. ``WINDOW_DEPTH`` is set
within 40 to 64 to the value that comes nearest 32,000. If synthesis
confirms the estimate, that value is 40. No logic is added to reach a size.

Size at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The estimate was low. With 64 entries the first synthesis gave 36,619 cells
with a plain mapping script and 48,196 cells (buffers and ties aside) with
the flow's delay-oriented script, and a window entry cost about 147 cells
rather than 90 (runs/01). No accepted depth reaches 32,000, so
``WINDOW_DEPTH`` is 40, the value that comes nearest. At 40 entries the
flow's synthesis gives 43,087 cells and 763,051 um2 (runs/02), and 40,924
cells and 765,925 um2 after the timing changes of the directory and
tracker described under Pairing.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3d53c58. The reset and control-port changes
of design-review rows 20 to 22 and the window change that run 07 called
for are the last ones, and from here on an RTL change needs a reason from a report, a review or a
failing test. The figures below come from the flow's synthesis and
floorplan of that RTL in run 08 (``make signoff`` from a clean checkout).

============================================  ==========================
Figure                                        Value
============================================  ==========================
Cells at synthesis, buffers and ties aside    41,170
Cell area at synthesis                        767,655 um2
Macro area, eight macros                      770,133 um2
Core, width x height                          2,106.24 x 1,402.38 um
Core area                                     2,953,749 um2 (2.954 mm2)
Die, width x height                           2,146.56 x 1,447.74 um
Die area                                      3,107,661 um2 (3.108 mm2)
Starting utilization                          52.06%
============================================  ==========================

The core is 3:2 to within the row and track grid. The die adds a margin
of 20.16 um west and east, 22.68 um south and 22.68 um north for the pins.

CE interrupt threshold
----------------------

``CE_THRESHOLD`` (0x01C, register map version 0x02) holds back
``IRQ_STATUS.CE`` until corrected errors have built up, so that a slowly
failing DRAM bit does not interrupt the SoC on every event. The register
and the rule are in the interface note.

The module ``ce_threshold`` (in ``control_regs``) holds the 16 threshold
flops and makes the whole next state of ``IRQ_STATUS.CE``. The counter
takes an event two edges after ``err_ce`` (``ce_events_q``, then the
count), so the set looks ahead. The count that an event makes is the
pending base (0 when a counter clear is in its write or strobe cycle, else
``CE_COUNT``), plus the events still queued in ``ce_events_q`` (none when
the clear is in its write cycle, which drops them), plus the events of
``err_ce``. One subtractor gives the shortfall ``THRESHOLD -
CE_COUNT[15:0]`` from registers, and four small compares give whether
base + k reaches the threshold for k = 1 to 4. A pending clear only selects
the compare of ``THRESHOLD`` against k, so the lite side's strobe does not
pass through the carry chain. ``err_ce`` only selects one of the compares,
so its path gains two gate levels and no carry chain, and the bit is set in
the cycle of the event for every threshold. Bits 31:16 of the count pass
every threshold when any is set.

Release 1.3
-----------

Release 1.3 changes the frozen RTL in two places: the CE interrupt
threshold above, and the beat count in ``phy_return``. The beat count and
the open line's tag advance only on a beat that the window or the
directory takes, so a dropped beat leaves the next line on its tag in
order. Release 1.3 is laid out from this RTL by the flow. The functional
ECO in ``eco/`` is not part of the build.

Verification
------------

A SystemVerilog reference model (``tb/iecc_model.sv``) is written from this
note and the interface note. The self-checking testbench compares the block
against it beat by beat and register by register, and is written by someone
other than the RTL author. All runs below pass (4.00 cycles per line and a
largest retire latency of 5), with 99.7% of lines and 99.6% of branches
covered and 29 of 30 and 18 of 20 mutants caught.

=========================  ==========================================================================
Run                        What it drives
=========================  ==========================================================================
``test=workload``          Sustained stream with check-line hits. Prints ``FIGURE cycles_per_line``
                           (limit 4.0) and ``FIGURE retire_latency`` (largest seen, limit 6).
``test=random +seed=1``    Out-of-order returns at full window depth, all modes, random single and
                           double errors.
``test=random +seed=2``    The same with ``chk_req_ready`` and PHY gaps.
``test=errors``            Single and double errors in both codes, every packed field, both plain
                           words, consecutive beats.
``test=backpressure``      Random ``axi_rready`` backpressure with the FIFO full.
``test=invalidate``        Read, write, read on one line, invalidation against pending slots,
                           ``chk_req_ready`` stalls.
``test=registers``         Registers, counters, log, interrupt, phase error, unmapped lines, table
                           writes during traffic.
``test=core_reset``        Core reset alone in mid-traffic, pre-reset returns during the drain, a
                           request and a CSR access in the first cycle after it. Then the control
                           read-back cases (below).
``test=lite_reset,``       Lite reset alone in mid-traffic with double-bit errors, an access in the
``ce_threshold``           first cycle after it, ``lite_clk_en`` held low. Then in the same
                           simulation ``CE_THRESHOLD`` byte strobes, thresholds 0, 1, 2 and 0x123,
                           plain beats from T - 1 to T + 1, packed beats reaching T, counter clears,
                           threshold rewrites and write-1-to-clears swept across an event's cycle,
                           0x10000 events at 0xFFFF, and each reset with a threshold set.
``test=protocol``          Dropped beats (free slot, fifth beat, slot at or above ``WINDOW_DEPTH``,
                           check beat without a fetch). A dropped and a fifth check beat, each
                           followed by the next fetch into their slot, and a dropped and a fifth
                           data beat, each followed by the next read's line on that tag, with no
                           other beat between.
``test=model_cases``       The Murphi counterexamples as directed cases, a stale copy in every check
                           slot left by three reads one at a time, and a core reset with
                           ``test_mode`` high while stale copies are held.
``test=review_cases``      A write whose check-line update reaches the scheduler 12 cycles after the
                           handshake, with neighbour reads held back; data returning for twelve
                           misses while ``chk_req_ready`` is low; control transfers around core
                           resets. Then the control read-back cases: every table word read back to
                           back with core registers between, and ``core_rst_n`` falling in each
                           cycle from four before to four after the AR handshake of a table read
                           and of an ``IRQ_ENABLE`` read.
=========================  ==========================================================================

The window and directory protocol is model-checked in Murphi before its RTL
(``make model``, outside CI). A message model covers requests, fetches,
invalidations, the write path and a same-address-ordered scheduler. A cycle
model covers the request, return and retire pipeline with a reset action.
Their sizes, results and the decisions they forced are in the model note
(``doc/model.rst``).

Our own scripts cover what the sign-off command does not:

- ``scripts/reset_domain_check.py`` (``make reset-domain-check``, in CI)
  reads the synthesized netlist and fails when a reset net or an
  asynchronously reset register of one domain reaches a register of the
  other domain through fewer than two registers. It fails on
  ``make reset-domain-bad`` and ``make reset-domain-sync-bad``.
- ``scripts/check_floorplan.tcl`` (``make floorplan-check``, in CI) holds the
  placed design to utilization, keep-outs, pin sides, macro orientation,
  chains and routing layers.
- ``scripts/scan_shift_sim.tcl`` (``make scan-sim``) shifts a pattern
  through every chain of a netlist and fails on ``make scan-sim-broken``.
- ``scripts/xcheck_tb.sv`` (``make xcheck``) is a four-state Icarus
  simulation in which no control output may be unknown after reset. It
  passes, and fails on ``make xcheck-undriven``.
- ``scripts/clock_report.tcl`` (``make clock-report``) lists insertion delay
  and skew at both corners and every clock-trunk segment by layer and width.
- ``scripts/check_views.py`` (``make views-check``) compares the hand-off
  views with the routed block, which ``scripts/views_timing.tcl`` times at
  each corner: LEF pins and sides, the SPEF corners, and every setup, hold
  and clock-to-output arc of the late and the early Liberty model at both
  corners within 2%, the early clock-to-output against the earliest
  arrival of an unaged part. It fails on ``make views-check-bad`` and
  ``make views-check-early-bad``.
