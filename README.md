# iecc_checker

`iecc_checker` is the inline-ECC read checker of an automotive LPDDR4
controller, one instance per x16 channel. It pairs data lines that the
scheduler returns tagged and out of order with their SECDED check fields
from a reserved DRAM region, corrects single-bit errors, marks double-bit
errors with SLVERR, and returns the lines on an AXI4 R channel in request
order. It runs at 133 MHz on IHP SG13G2 under AEC-Q100 Grade 1 rules, with
eight two-port 256x32 SRAM macros and a 40-entry ordered window.

![Routed iecc_checker](doc/images/iecc_checker_routed.png)

The picture is the routed block of run 16, written by
`scripts/layout_picture.tcl`: staging and check-line macros in facing
pairs along the north and south edges, request and R-channel pins on the
west edge, PHY and fetch pins on the east edge, control, clock and scan
pins on the south edge.

**Status (run 20, commit 5218fae): SIGNOFF PASS; the clock-trunk layer rule is not met.** Run 20 built branch `read-pointer-slices` (design-review row 23's SLVERR change, the flow of dea1253, and a kept copy of the read pointer for each 18-bit slice of the FIFO head select) with `make signoff THREADS=8` in a clone of cffaa54 in which 5218fae was committed before any stage ran; it ran to global route, then `make signoff` went on with nothing else changed. Setup +0.047 ns (slow, `chk_req_addr[16]`), hold +0.054 ns (fast), no slew miss, DRC and LVS clean; skew 0.577 ns (slow) and 0.248 ns (fast); 222 trunk segments off Metal4/Metal5 (`signoff/pending`). `runs/signoff_record.rst` is run 20's, generated. No release-bar run, no tag and no runs/20 record were made for it yet; the integration and release notes and the table below still give run 16's figures (release 1.0).

**Status: sign-off passes; the clock-trunk layer rule is not met.** Run 16
(runs/16) rebuilt the block in a fresh clone of commit 80a1712 to GDS and
the hand-off views, ran the own checks and the whole `signoff run`, with
nothing pulled into the clone during the run. The verdict is SIGNOFF PASS
(`runs/signoff_record.rst`, `runs/signoff.csv`). Setup, hold, removal and
recovery are met in both modes at every corner, no pin breaks a slew,
capacitance or fanout limit, no net breaks an antenna rule, and routing,
parasitics, DRC and LVS pass. The ECO stage repaired the last two hold
misses of the routed database (two delay cells, routed with every other
net held) and passed its own check. The own clock report passes insertion
and skew at both corners. `signoff run --release` on run 16's build, with
the locked limits compared, also gave SIGNOFF PASS (30 checks passed,
runs/16). Release 1.0 (tag `v1.0`, doc/release_notes.rst) hands this
database over; the figures in this README are run 16's, and the commits
after 80a1712 change only the run record script, the records and the
documents.

Two items stay open in `signoff/pending`, as the project's own rows,
which the sign-off does not judge:

- 322 clock-trunk segments lie on Metal2 and Metal3 beyond pin access.
  The requirements count the job as done only when the trunk report shows
  none, so the block is not complete by the requirements. Four recorded
  attempts have not closed it (runs 08 to 15).
- Design-review row 23: a control read accepted just before `core_rst_n`
  falls ends with OKAY and the word held before the reset, not SLVERR.
  The change that answers it with SLVERR is on branch `read-reset-slverr`
  (260073d); it passes the bench, coverage and mutants, but its layout
  did not pass sign-off in run 17 nor, after fixes at each of run 17's
  causes, in run 19 (below), so it is not merged.

Figures below come from run 16 unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at the slow corner, OCV and aging derate | 7.52 ns | setup WNS +0.056 ns, met in both modes at every corner | runs/16, sign-off |
| Hold and removal, both modes | 0 ns | hold met (+0.021 ns at the fast corner in both modes); removal and recovery met | runs/16, sign-off |
| Throughput with check-line hits | 4.0 cycles a line | 4.00 | bench `test=workload` |
| Retire latency | 6 cycles | 5 (largest over all runs) | bench, all runs |
| Insertion delay | 2.7 ns | latest 1.974 ns, mean 1.748 ns (slow, extracted); latest 0.972 ns (fast) | runs/16, `make clock-report` |
| Skew over all sinks | 0.6 ns | 0.553 ns (slow), 0.326 ns (fast), macro clock pins and east output registers included; the macro clock pins lead the flop mean by 0.209 to 0.245 ns | runs/16, `make clock-report` |
| Clock trunks on Metal4/Metal5 at double width | all trunk segments | 322 segments off Metal4/Metal5 beyond pin access (286 on Metal3, 36 on Metal2) | runs/16, `make clock-report` |
| Max transition, capacitance and fanout | 0.6 ns, Liberty's limits, 8 | no pin over (worst slew 0.535 ns); every port buffered | runs/16, sign-off |
| Antenna | no violation | none | runs/16, sign-off |
| DRC and LVS | clean | 0 DRC markers; LVS clean | runs/16, sign-off |
| Static IR drop | 2% a rail | 0.091% (1.09 mV) on VDD, 0.078% (0.94 mV) on VSS, fed over all TopMetal1 pins, which shows little; the SoC feed points are not yet given to the check | runs/16, sign-off |
| Power on the workload | reported | 79.3 mW at the typical corner on the workload run, 17.1 mW of it in the clock network (activity without cell delays, so glitches are left out) | runs/16, sign-off |
| Size | about 32,000 instances (estimate) | 41,601 cells at synthesis without buffers and ties (WINDOW_DEPTH 40, the nearest accepted depth; 41,170 at RTL freeze) | runs/16 |
| Outline | fixed at RTL freeze | core 2106.24 x 1402.38 um, die 2146.56 x 1447.74 um (3.108 mm2); utilization 52.50% | runs/16 |
| Scan | 8 chains | 8 chains of 1,228 or 1,229 flops; shift simulation of the final netlist passes | runs/16 |
| Bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass; 99.7% lines, 99.6% branches; 30 of 30 and 18 of 20 | runs/16, sign-off |

## RTL freeze

The RTL was frozen at commit 3d53c58, where the flow's synthesis gave
41,170 cells (buffers and ties aside) and 767,655 um2 of cells. With the
770,133 um2 of the eight macros a 3:2 core at 52% utilization was
2,106.24 x 1,402.38 um in a die of 2,146.56 x 1,447.74 um (3.108 mm2),
and the floorplan has taken those figures as given since. Three RTL
changes came after the freeze, each for a path that run 09's sign-off
named: the table's read word is registered beside the table (0a71032)
and chosen by a one-hot word select loaded at the AR handshake (b5e4bed),
both for `u_control_regs.read_data_q` (-0.278 ns), and the region compare
gets a copy of the line address for each group of four regions, with the
group choice moved to the next stage (0c6b3a2, `r1_upper_check`, -0.40 ns
in run 08). A fourth change answers design-review row 23 (260073d): the
control port holds a read's R response one lite cycle after the read
takes its word, so that a read accepted just before `core_rst_n` falls
ends with SLVERR. Port budgets are unchanged; a control read now
completes six core cycles after its AR handshake instead of four
(doc/interface.rst).

## What is closed and what is open

Closed: the specification and port contract; the Murphi models of the
ordering protocol (`make model`, no errors); the RTL at full size; the
reference model and the self-checking bench (15 runs), coverage and
mutants; the constraints of both modes; the flow from synthesis through
scan, the scripted clock tree, routing, the ECO stage, fill and GDS to the
hand-off views (GDS, netlist, LEF, SPEF and Liberty at both corners, the
Liberty written from libraries aged by 5%, SDC of both modes), which
`make views-check` compares with the routed block; `make signoff` from a
clean checkout to SIGNOFF PASS (run 16). The own checks (reset domains,
the flow's constraint check, floorplan and chains on the routed database,
scan shift through every chain of the final netlist, four-state after
reset, utilization, views, clock report, the ECO's open-net check and its
verdict) ran, and each fails on its bad input (`make reset-domain-bad`,
`reset-domain-sync-bad`, `constrained-bad`, `floorplan-check-bad`,
`scan-sim-broken`, `xcheck-undriven`, `views-check-bad`, `open-net-bad`,
`eco-verdict-bad`, `clock-report-bad`). All of them pass on run 16
except the clock report's trunk rule.

Open, each in `signoff/pending` with its figure and cause:

- 322 clock trunk segments off Metal4 and Metal5 beyond pin access (run
  16). Every trunk guide of the global route lies on Metal4 and Metal5
  (b223f6e), so the rest comes from the detailed router, which treats a
  guide's layer as a cost only: it joins close trunk pins on Metal3 and
  leaves Metal4 in crowded rows. A reroute of the failing trunk nets
  after detailed routing, with every other net held, brought run 13's 275
  segments down to 41, but left 21 DRC markers and raised the skew to
  0.655 ns, so it stays on branch `trunk-route` (runs/15).
- Design-review row 23: a control read accepted just before `core_rst_n`
  falls ends with OKAY and the word held before the reset, not SLVERR.
  Branch `read-reset-slverr` holds the change (260073d): the R response
  waits one lite cycle after the read takes its word, and the bench's
  read-back cases require SLVERR for a fall one or two cycles after the
  AR handshake (that rule fails on the RTL of main, runs/17). Run
  17 took it through the flow from a fresh clone and did not pass: its
  first global route read -0.663 ns, from a hold delay cell on
  `chk_req_ready`'s net, which a guard on the first hold repair removed
  (36adc10, -0.179 ns); the ECO made the routed database worse, because
  the resizer counted antenna diodes as fanout, and was rejected, so the
  sign-off read the routed database: setup -0.176 ns on 4 endpoints
  (`axi_rdata[50]`), shift-mode hold -0.011 ns on 5 `csr_araddr` paths
  at the fast corner, and 10 pins over the slew limit. The own clock
  report read 0.637 ns of skew. An ECO that holds the diode nets (210db0b)
  took the ECO's own figures from -0.242 to -0.036 ns in a trial. The
  rest is in runs/17.

  Run 19 (runs/19) took the branch from a fresh clone of cffaa54 to
  sign-off with fixes at those causes: the east output branch one stage
  later (skew 0.529 ns), a shift-mode hold repair after the tree (hold
  +0.025 ns at the fast corner in both modes), the guard on the tree's
  first hold repair, and the ECO in three rounds with the diode nets
  held. Its sign-off is SIGNOFF FAIL on setup, -0.374 ns on 3 endpoints
  (`read_pointer[0]` to `axi_rdata[52]`), and on 8 pins over the slew
  limit (up to 1.052 ns); DRC, LVS and every other check pass. Both
  misses lie on the R register's FIFO head select: one read-pointer
  register selects all 139 bits of eight entries, and the placement
  buffered its net as a chain of ten buffers (2.2 ns to 6.4 ns on the
  path). Both functional ECO rounds were rejected, on DRC markers between
  their new nets and held clock wiring. Branch `read-pointer-slices`
  (5218fae) gives each 18-bit slice of the select its own kept copy of
  the pointer; it passes lock, design, bench, coverage and mutants, and
  its global route reads -0.118 ns with no R-register path among the
  misses (runs/19). It has not been routed.

Closed since run 13:

- Slew: the global-route repair keeps a 40% slew margin (406fec3). Run 15
  left no pin over the limit (run 13: 16, run 14: 8).
- ECO: the stage times on the sign-off's view (the flow platform's cell
  libraries and the sign-off's capacitance scaling), repairs only what
  misses, and routes the changed nets with every other net held as
  special wiring (08f8ddb, 385eef1). On run 15's routed database, and
  again in run 16, it mended the two fast-corner hold misses of -0.005 ns
  with two delay cells, and no clock net changed.

Known weaknesses:

- The stages up to detailed routing time against the kit's cell
  libraries (revision 0.1.4), and the ECO and the sign-off against the
  flow platform's copies (0.1.3). The kit's pin capacitance ranges read
  setup about 0.15 ns and fast hold about 0.01 ns worse (runs/15), so the
  earlier stages carry that as margin. The hand-off Liberty is written
  from the kit's libraries, so its arcs carry the same difference against
  the sign-off's view.
- The finish stage's own timing line reads the nominal extraction at both
  corners on the kit's libraries, not the sign-off's view: in run 16 it
  gave hold -0.019 ns at the fast corner where the sign-off gives
  +0.021 ns, and setup +0.177 ns where it gives +0.056 ns. The run record
  shows it as the flow's progress figure; only the sign-off's figures
  count.
- The ECO's verdict rules are seen to reject each bad outcome on
  figures and a router report written for the test (`make
  eco-verdict-bad`). On real databases they have rejected open and
  rewired clock nets (runs/15), a result worse on setup and slew than its
  input (run 17's ECO, runs/17), and results with DRC markers left
  (runs/18 and run 19's two functional rounds, runs/19). The held-net
  route leaves a new cell no clean pin access where held clock wiring
  passes close to it, which the ECO has not yet mended.
- With both corners loaded, OpenROAD's fast scene reads the generated
  `lite_clk`'s clock path with the slow corner's delays (capture at
  1.42 ns where the fast corner alone gives 0.87 ns, runs/18). The flow's
  functional sessions load both corners, so their fast-corner hold into
  the lite flops is pessimistic. The hand-off models are written with one
  corner loaded.

Three mutants survive. By our reading no port can tell any of them from
the design, but that is reasoning, not a proof.

- `ue_events_q` without its reset is loaded from the decoder's UE events
  at every edge, and those are low in a core reset, so it can differ only
  until the first edge after the reset is asserted. The UE counter takes it
  at the two edges before the core run signal falls, and clears at the
  third. A read whose data is taken in that time finds the run signal low,
  so it is answered with SLVERR and 0.
- The stale flags without their reset are read only together with the
  slot's valid bit, which the reset clears. Every slot is unheld in and
  just after a reset, so the first edge in the reset (or, in test mode,
  the first after it) clears the flags before a slot can be valid again.
- Slot 8's count-is-zero term stuck at 1 frees a stale slot at its first
  release instead of its last. Its valid and stale bits then clear early,
  but a stale slot is never hit and is not taken again until its count is
  zero, when the design clears both bits as well. The bench leaves a stale
  copy one holder at a time in every slot (`test=model_cases`), and the
  mutant passes it.

The global-route stage holds one net,
`u_ordered_window.look_select[4]`, and every net on its cells out of its
repair, because FastRoute in this OpenROAD build aborts its incremental
reroute (GRT-0183), and after its antenna repair the stage has to route
globally again (EST-0005). The estimates before extraction use layer RC
fitted to run 09's extraction (`flow/layer_rc.tcl`, runs/10), not the
platform's table. The
hand-off Liberty carries the aging derate on cell delay only, by scaling
the kit's tables by 1.05 before the model is written, because
`write_timing_model` ignores `set_timing_derate`. The views check holds a
port's setup or hold figure to 2% of the larger of the figure and its data
or clock arrival, not of the figure alone, because a setup figure of a few
tens of picoseconds differs by 1 to 8 ps between the model and the block;
clock-to-output and insertion delay are held to 2% of the figure. The
hand-off Liberty also gives each
output only its latest clock-to-output, so a hold check at the SoC on the
block's outputs is optimistic by up to 0.739 ns at the slow corner (run 09
views, `doc/integration.rst`).

## Use

The sign-off command `signoff` is a tool that the project needs, beside
Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's
`rumur`. Only SIGNOFF PASS from `signoff run signoff/iecc_checker.toml`
signs the block off.

| Command | What it does |
|---|---|
| `make test` | The CI checks: lock, design, bench, coverage and mutants, run beside synthesis and placement; early sign-off of the placed database; the floorplan check; the reset-domain check |
| `make place`, `make stitch` | Synthesis, floorplan, scan flops, power grid and placement, then eight scan chains by location, into `build/iecc_checker/` |
| `make cts`, `make route`, `make eco`, `make finish`, `make views` | Clock tree and repair, global and detailed routing, the ECO on the extraction, fill and GDS, hand-off views |
| `make signoff` | All of the above, the own checks on the routed database, the whole `signoff run`, `runs/signoff_record.rst` and `runs/signoff.csv` (outside CI; 13,758 s in run 16, most of it in routing and the sign-off's DRC) |
| `make model` | The Murphi models (outside CI, about six minutes) |
| `make scan-sim`, `make xcheck`, `make utilization`, `make clock-report` | Own checks: scan shift through every chain, four-state check after reset, utilization, clock insertion, skew and trunk wiring |
| `make views-check` | The hand-off views against the routed block: LEF pins and sides, SPEF corners, and every Liberty arc against the block's own timing at both corners |
| `make reset-domain-bad`, `make reset-domain-sync-bad`, `make constrained-bad`, `make floorplan-check-bad`, `make scan-sim-broken`, `make xcheck-undriven`, `make views-check-bad`, `make open-net-bad`, `make eco-verdict-bad`, `make clock-report-bad` | Each own check on a bad input, which it must fail |

The test command is `make test THREADS=8`. It gives the function checks
the seven cores of the CI machine's 15 that the flow's eight threads leave
free, and runs them beside the flow. `build/` may be a link to a folder
elsewhere. Each stage runs again when the content of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Testbench and reference model |
| `model/` | Murphi models |
| `constraints/` | SDC of the functional and shift modes, and of the timing models |
| `flow/` | Tcl flow and its make fragments |
| `scripts/` | Own checks and the run record |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, release notes, design review, model checking |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs that the project's own checks fail on |
