# iecc_checker

`iecc_checker` is the inline-ECC read checker of an automotive LPDDR4
controller, one instance per x16 channel. It pairs data lines that the
scheduler returns tagged and out of order with their SECDED check fields
from a reserved DRAM region, corrects single-bit errors, marks double-bit
errors with SLVERR, and returns the lines on an AXI4 R channel in request
order. It runs at 133 MHz on IHP SG13G2 under AEC-Q100 Grade 1 rules, with
eight two-port 256x32 SRAM macros and a 40-entry ordered window.

![Routed iecc_checker](doc/images/iecc_checker_routed.png)

The picture is the routed block of run 21, written by
`scripts/layout_picture.tcl`: staging and check-line macros in facing
pairs along the north and south edges, request and R-channel pins on the
west edge, PHY and fetch pins on the east edge, control, clock and scan
pins on the south edge.

**Status: SIGNOFF PASS (run 21, commit 61de084); the clock-trunk layer
rule of the requirements is not met, so the block is not complete by
them.** Run 21 (runs/21) is one `make signoff THREADS=8` in a fresh clone
of main at 61de084, with nothing pulled into the clone during the run: it
built the block from RTL to GDS and the hand-off views, ran the own
checks and the whole `signoff run`. The verdict is `SIGNOFF PASS
iecc_checker: 28 passed` (`runs/signoff_record.rst`, `runs/signoff.csv`).
Setup, hold, removal and recovery are met in both modes at every corner,
no pin breaks a slew, capacitance or fanout limit, no net breaks an
antenna rule, and routing, parasitics, DRC and LVS pass. The ECO stage
found nothing to repair on the extraction. The own checks all pass
except the clock report's trunk rule. Run 21 gave every stage line of
run 20 (runs/20), which built the same RTL and flow in two steps.
`signoff run signoff/iecc_checker.toml --release -j 15` on run 21's build,
from the project's working folder where the locked limits are compared,
gave `SIGNOFF PASS iecc_checker: 30 passed` (runs/21). Release 1.1 is
commit 84e6623 (tag `v1.1`), with its figures from run 21 at 61de084, and
hands this database over (doc/release_notes.rst, which also names release
1.0's commits); doc/integration.rst gives its figures. The early timing
models for the SoC's hold check came later (ef2d16f): `make views-check`
passed on them, written from a rebuild of run 21's routed database (7,789
figures), and they are not part of release 1.1's hand-off.

One item stays open in `signoff/pending`, as the project's own row, which
the sign-off does not judge: 222 clock-trunk segments lie on Metal2 and
Metal3 beyond pin access (run 21; run 16: 322). The recorded attempts
(runs 08 to 15, listed in the row) have not closed it.

Figures below come from run 21 (commit 61de084) unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at the slow corner, OCV and aging derate | 7.52 ns | setup WNS +0.047 ns (`chk_req_addr[16]` output), met in both modes at every corner | runs/21, sign-off |
| Hold and removal, both modes | 0 ns | hold met (+0.054 ns at the fast corner in both modes); removal and recovery met | runs/21, sign-off |
| Throughput with check-line hits | 4.0 cycles a line | 4.00 | bench `test=workload` |
| Retire latency | 6 cycles | 5 (largest over all runs) | bench, all runs |
| Insertion delay | 2.7 ns | latest 2.094 ns, mean 1.830 ns (slow, extracted); latest 0.937 ns (fast) | runs/21, `make clock-report` |
| Skew over all sinks | 0.6 ns | 0.577 ns (slow), 0.248 ns (fast), 9,847 flops and 16 macro clock pins; east output registers at 1.518 to 1.541 ns (slow) | runs/21, `make clock-report` |
| Clock trunks on Metal4/Metal5 at double width | all trunk segments | 222 segments off Metal4/Metal5 beyond pin access (201 on Metal3, 21 on Metal2); 0 with `TRUNK_ROUTE=1` after the detailed route, on an unfinished run | runs/21, `make clock-report`; runs/22 |
| Max transition, capacitance and fanout | 0.6 ns, Liberty's limits, 8 | no pin over (worst slew 0.543 ns); every port buffered | runs/21, sign-off |
| Antenna | no violation | none | runs/21, sign-off |
| DRC and LVS | clean | 0 DRC markers; LVS clean | runs/21, sign-off |
| Static IR drop | 2% a rail | 0.105% (1.26 mV) on VDD, 0.086% (1.03 mV) on VSS, fed over all TopMetal1 pins, which shows little; the SoC feed points are not yet given to the check | runs/21, sign-off |
| Power on the workload | reported | 78.9 mW at the typical corner on the workload run, 17.7 mW of it in the clock network and 27.2 mW in the macros (activity without cell delays, so glitches are left out) | runs/21, sign-off |
| Size | about 32,000 instances (estimate) | 41,527 cells at synthesis without buffers and ties, 51,821 with them (WINDOW_DEPTH 40, the nearest accepted depth; 41,170 at RTL freeze) | runs/21 |
| Outline | fixed at RTL freeze | core 2106.24 x 1402.38 um, die 2146.56 x 1447.74 um (3.108 mm2); utilization 52.54% at synthesis | runs/21 |
| Scan | 8 chains | 8 chains of 1,230 or 1,231 flops (9,847); shift simulation of the final netlist passes through every chain | runs/21 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass; 99.7% lines, 99.6% branches; 30 of 30 and 18 of 20 | runs/21, sign-off |

## RTL freeze

The RTL was frozen at commit 3d53c58, where the flow's synthesis gave
41,170 cells (buffers and ties aside) and 767,655 um2 of cells. With the
770,133 um2 of the eight macros a 3:2 core at 52% utilization was
2,106.24 x 1,402.38 um in a die of 2,146.56 x 1,447.74 um (3.108 mm2),
and the floorplan has taken those figures as given since. Five RTL
changes came after the freeze, each with a report as its reason:

- The table's read word is registered beside the table (0a71032) and
  chosen by a one-hot word select loaded at the AR handshake (b5e4bed),
  both for `u_control_regs.read_data_q` (-0.278 ns in run 09's sign-off).
- The region compare gets a copy of the line address for each group of
  four regions, with the group choice moved to the next stage (0c6b3a2,
  `r1_upper_check`, -0.40 ns in run 08).
- Design-review row 23 (260073d): the control port holds a read's R
  response one lite cycle after the read takes its word, so that a read
  accepted just before `core_rst_n` falls ends with SLVERR. Port budgets
  are unchanged; a control read now completes six core cycles after its
  AR handshake instead of four (doc/interface.rst).
- The R register's FIFO head select gets a kept copy of the read pointer
  for each 18-bit slice (5218fae), for the path from `read_pointer[0]` to
  `axi_rdata[50..52]` that run 17's sign-off (-0.176 ns) and run 19's
  (-0.374 ns, through ten buffers in series, and eight slew pins on the
  same cone) named.

## What is closed and what is open

Closed: the specification and port contract; the Murphi models of the
ordering protocol (`make model`, no errors); the RTL at full size; the
reference model and the self-checking bench (15 runs), coverage and
mutants; the constraints of both modes; the flow from synthesis through
scan, the scripted clock tree, routing, the ECO stage, fill and GDS to the
hand-off views (GDS, netlist, LEF, SPEF and Liberty at both corners, the
late Liberty written from libraries aged by 5% and an early Liberty for
hold, SDC of both modes), which
`make views-check` compares with the routed block; `make signoff` to
SIGNOFF PASS (runs 16, 20 and 21, run 21 from a fresh clone of main);
design-review row 23 (a read accepted just before a core reset ends with
SLVERR), in RTL, bench and layout (runs 20 and 21).
The own checks (reset domains, the flow's constraint check, floorplan and
chains on the routed database, scan shift through every chain of the
final netlist, four-state after reset, utilization, views, clock report,
the ECO's open-net check and its verdict) ran, and each fails on its bad
input (`make reset-domain-bad`, `reset-domain-sync-bad`,
`constrained-bad`, `floorplan-check-bad`, `scan-sim-broken`,
`xcheck-undriven`, `views-check-bad`, `open-net-bad`, `eco-verdict-bad`,
`clock-report-bad`). All of them pass on run 21 except the clock report's
trunk rule.

Open, in `signoff/pending` with its figure and cause:

- 222 clock trunk segments off Metal4 and Metal5 beyond pin access (run
  21: 201 on Metal3, 21 on Metal2; run 19: 282; run 16: 322). Every trunk
  guide of the global route lies on Metal4 and Metal5 (b223f6e), so the
  rest comes from the detailed router, which treats a guide's layer as a
  cost only: it joins close trunk pins on Metal3 and leaves Metal4 in
  crowded rows. A reroute of the failing trunk nets after detailed
  routing, with every other net held, brought run 13's 275 segments down
  to 41, but left 21 DRC markers and raised the skew to 0.655 ns, so it
  was not merged; its script is not in this repository, and runs/15
  records its settings and figures. A fifth attempt, behind
  `TRUNK_ROUTE=1` and off by default, routes the trunk before anything
  else and holds it (run 22, commits a1661d2 and 0033f24). It left 0
  segments off Metal4 and Metal5 both at its trunk stage and after the
  detailed route of every other net, with the skew at 0.571 ns (slow)
  and 0.251 ns (fast). It is not finished: the route stage's antenna
  repair crashed, 5 router markers stand where data nets pass trunk via
  stacks, 2 trunk nets keep an antenna breach through three diodes, and
  the ECO and the sign-off have not been run on it (runs/22).

Open outside `signoff/pending`, as doc/integration.rst lists them: the
IR-drop check has not been fed through the SoC's TopMetal2 straps; the
models cover the functional mode only; the early models for hold are
generated from the late ones by `flow/early_liberty.py`, because
`write_timing_model` writes only the latest clock-to-output; the block is
larger than the estimate of about 32,000 instances.

How design-review row 23 was closed: run 17 took the SLVERR change
(260073d) through the flow and failed (setup -0.176 ns at `axi_rdata[50]`,
shift-mode hold -0.011 ns, 10 slew pins, skew 0.637 ns; runs/17). Fixes at
each cause followed: a guard on the tree stage's first hold repair
(36adc10), the east output branch one stage later, a shift-mode hold
repair after the tree, and the ECO in three rounds with the antenna-diode
nets held. Run 19 (runs/19) with them failed on setup -0.374 ns and 8 slew
pins, all on the R register's FIFO head select, and both functional ECO
rounds were rejected on DRC markers against held clock wiring. Run 20
added the pointer copies (5218fae) and passed; run 21 repeated it from a
fresh clone of main.

Known weaknesses:

- The worst setup path of run 21 is an east output (`chk_req_addr[16]`,
  +0.047 ns at the slow corner), and the global route's own verdict read
  -0.118 ns there before detailed routing, short of the +0.10 ns that the
  flow asks for at that stage; the signoff target routes on regardless
  (`ROUTE_FORCE`). The margin of the east outputs rests on their branch
  of the tree (design-review row 25).
- The stages up to detailed routing time against the kit's cell
  libraries (revision 0.1.4), and the ECO and the sign-off against the
  flow platform's copies (0.1.3). The kit's pin capacitance ranges read
  setup about 0.15 ns and fast hold about 0.01 ns worse (runs/15), so the
  earlier stages carry that as margin. The hand-off Liberty is written
  from the kit's libraries, so its arcs carry the same difference against
  the sign-off's view.
- The finish stage's own timing line reads the nominal extraction at both
  corners on the kit's libraries, not the sign-off's view (run 21: setup
  +0.071 ns where the sign-off gives +0.047 ns, fast hold +0.045 ns where
  it gives +0.054 ns). The run record shows it as the flow's progress
  figure; only the sign-off's figures count.
- The ECO's verdict rules are seen to reject each bad outcome on
  figures and a router report written for the test (`make
  eco-verdict-bad`). On real databases they have rejected open and
  rewired clock nets (runs/15), a result worse on setup and slew than its
  input (run 17's ECO, runs/17), and results with DRC markers left
  (runs/18 and run 19's two functional rounds, runs/19). The held-net
  route leaves a new cell no clean pin access where held clock wiring
  passes close to it, which the ECO has not yet mended; in runs 20 and 21
  the ECO had nothing to repair, so that weakness was not exercised.
- With both corners loaded, OpenROAD's fast scene reads the generated
  `lite_clk`'s clock path with the slow corner's delays (capture at
  1.42 ns where the fast corner alone gives 0.87 ns, runs/18). The flow's
  functional sessions load both corners, so their fast-corner hold into
  the lite flops is pessimistic. The hand-off models and the timing views
  are written with one corner loaded in each session.

Two mutants survive (survivors 106 and 108 of the sign-off's draw on
main). By our reading no port can tell either from the design, but that
is reasoning, not a proof.

- 106: the stale flags without their reset. They are read only together
  with the slot's valid bit, which the reset clears. Every slot is unheld
  in and just after a reset, so the first edge in the reset (or, in test
  mode, the first after it) clears the flags before a slot can be valid
  again.
- 108: slot 8's count-is-zero term stuck at 1 frees a stale slot at its
  first release instead of its last. Its valid and stale bits then clear
  early, but a stale slot is never hit and is not taken again until its
  count is zero, when the design clears both bits as well. The bench
  leaves a stale copy one holder at a time in every slot
  (`test=model_cases`), and the mutant passes it.

Earlier draws also left `ue_events_q` without its reset, which this draw
does not hold. It is loaded from the decoder's UE events at every edge,
and those are low in a core reset, so it can differ only until the first
edge after the reset is asserted; a read whose data is taken in that time
finds the run signal low and is answered with SLVERR and 0.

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
clock-to-output and insertion delay are held to 2% of the figure.
`write_timing_model` gives each output only its latest clock-to-output, so
each corner also has an early model for the SoC's hold check, read with
`read_liberty -min`. It is the late model with every clock-to-output table
moved to the earliest arrival of an unaged part and every hold constraint
raised to the unaged part's where that is larger, and the views check holds
it to the block in the same way. Without it a hold check at the SoC on
the block's outputs would be optimistic by up to 0.929 ns at the slow
corner (`csr_wready`; `doc/integration.rst`).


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
| `make signoff` | All of the above, the own checks on the routed database, the whole `signoff run`, `runs/signoff_record.rst` and `runs/signoff.csv` (outside CI; about 3 h 11 min in run 21, most of it in routing and the sign-off's DRC; it ends with an error while the clock report fails its trunk rule, after writing the record) |
| `make model` | The Murphi models (outside CI, about six minutes) |
| `make scan-sim`, `make xcheck`, `make utilization`, `make clock-report` | Own checks: scan shift through every chain, four-state check after reset, utilization, clock insertion, skew and trunk wiring |
| `make signoff TRUNK_ROUTE=1`, `make trunk TRUNK_ROUTE=1`, `make clock-report-trunk` | The trunk-first route of run 22 (not finished, see above): the trunk stage `4_4_trunk` after the tree, the held trunk in the later stages, and the clock report's trunk scope on the trunk stage's database |
| `make views-check` | The hand-off views against the routed block: LEF pins and sides, SPEF corners, and every arc of the late and early Liberty models against the block's own timing at both corners |
| `scripts/integration_figures.py build/checks/views build/iecc_checker/views`, `scripts/clock_report_excerpt.sh` | Print the port, clock and view figures that doc/integration.rst and doc/release_notes.rst quote; write the runs/ excerpt of the clock report. Each fails on a missing or unreadable input |
| `make reset-domain-bad`, `make reset-domain-sync-bad`, `make constrained-bad`, `make floorplan-check-bad`, `make scan-sim-broken`, `make xcheck-undriven`, `make views-check-bad`, `make views-check-early-bad`, `make open-net-bad`, `make eco-verdict-bad`, `make clock-report-bad` | Each own check on a bad input, which it must fail |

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
