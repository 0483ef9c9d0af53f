# iecc_checker

`iecc_checker` is the inline-ECC read checker of an automotive LPDDR4
controller, one instance per x16 channel. It pairs data lines that the
scheduler returns tagged and out of order with their SECDED check fields
from a reserved DRAM region, corrects single-bit errors, marks double-bit
errors with SLVERR, and returns the lines on an AXI4 R channel in request
order. It runs at 133 MHz on IHP SG13G2 under AEC-Q100 Grade 1 rules, with
eight two-port 256x32 SRAM macros and a 40-entry ordered window.

![Routed iecc_checker](doc/images/iecc_checker_routed.png)

The picture is the routed block of run 11, written by
`scripts/layout_picture.tcl`: staging and check-line macros in facing
pairs along the north and south edges, request and R-channel pins on the
west edge, PHY and fetch pins on the east edge, control, clock and scan
pins on the south edge.

**Status: not signed off.** Run 11 (runs/11) rebuilt the block in a fresh
clone from commit 2830aa2, brought to dea2ec4 before global routing and to
6d38292 for its own checks and sign-off, to GDS and the hand-off views,
and ran the own checks and the whole `signoff run`. The verdict is
SIGNOFF FAIL (`runs/signoff_record.rst`, `runs/signoff.csv`). Setup and
hold are met in both modes at every corner; routing, parasitics and LVS
pass, and DRC is clean. The own floorplan check stopped on a script
error in its routing-layer step during the run; with that fixed after the
run (commit 797e8f6) it passes on run 11's final database. Open are one removal
check in shift (-0.018 ns on `core_rst_n`), 19 slew misses up to 0.688 ns
and five scan ports without a buffer, five antenna nets, and the own
clock report's skew (0.674 ns against 0.6 ns) and trunk layers. The ECO
stage that was to repair the small misses failed its own check (its
route opened six clock nets), so the routed database went to sign-off
unchanged. The flow was changed after run 11 for each of those misses
(commit d67c1ee), and a banded clock tree aimed at the planned window
was merged (cab6d41; on run 11's placement its tree stage gives a mean
flop arrival of 2.031 ns and setup of -0.171 ns after the stage's repair,
against run 11's -0.288 ns). Neither has been through a routed run. Figures
below come from run 11 unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at the slow corner, OCV and aging derate | 7.52 ns | setup WNS +0.174 ns, met in both modes at every corner | runs/11, sign-off |
| Hold and removal, both modes | 0 ns | hold met (func +0.039 ns at the fast corner); removal of `core_rst_n` in shift at the fast corner -0.018 ns (2 endpoints) | runs/11, sign-off |
| Throughput with check-line hits | 4.0 cycles a line | 4.00 | bench `test=workload` |
| Retire latency | 6 cycles | 5 (largest over all runs) | bench, all runs |
| Insertion delay | 2.7 ns | latest 1.930 ns, mean 1.712 ns (slow, extracted); latest 0.964 ns (fast) | runs/11, `make clock-report` |
| Skew over all sinks | 0.6 ns | 0.674 ns (slow), 0.326 ns (fast); without the macro clock pins, which lead the flop mean by up to 0.457 ns, 0.526 ns; the sign-off's clock check passes | runs/11 |
| Clock trunks on Metal4/Metal5 at double width | all trunk segments | 266 segments off Metal4/Metal5 or at single width | runs/11 |
| Max transition and capacitance | 0.6 ns, Liberty's limits | 19 pins over at the slow corner (up to 0.688 ns); no capacitance miss; 5 scan ports without a port buffer | runs/11, sign-off |
| Antenna | no violation | 5 nets over (ratio 225 to 257 against 200) | runs/11, sign-off |
| DRC and LVS | clean | 0 DRC markers; LVS clean | runs/11, sign-off |
| Static IR drop | 2% a rail | 0.092% (1.10 mV) on VDD, 0.084% (1.01 mV) on VSS, fed over all TopMetal1 pins, which shows little; the SoC feed points are not yet given to the check | runs/11, sign-off |
| Power on the workload | reported | 78.9 mW at the typical corner on the workload run, 17.1 mW of it in the clock network (activity without cell delays, so glitches are left out) | runs/11, sign-off |
| Size | about 32,000 instances (estimate) | 41,601 cells at synthesis without buffers and ties (WINDOW_DEPTH 40, the nearest accepted depth; 41,170 at RTL freeze) | runs/11 |
| Outline | fixed at RTL freeze | core 2106.24 x 1402.38 um, die 2146.56 x 1447.74 um (3.108 mm2); utilization 52.50% | runs/11 |
| Scan | 8 chains | 8 chains of 1,228 or 1,229 flops; shift simulation of the final netlist passes | runs/11 |
| Bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass; 99.7% lines, 99.6% branches; 30 of 30 and 18 of 20 | runs/11, sign-off |

## RTL freeze

The RTL was frozen at commit 3d53c58, where the flow's synthesis gave
41,170 cells (buffers and ties aside) and 767,655 um2 of cells. With the
770,133 um2 of the eight macros a 3:2 core at 52% utilization was
2,106.24 x 1,402.38 um in a die of 2,146.56 x 1,447.74 um (3.108 mm2),
and the floorplan has taken those figures as given since. Three RTL
changes came after the freeze, each for a path that run 09's sign-off
named: the table read lane is registered beside the table and read
through a one-hot select (`u_control_regs.read_data_q`, -0.278 ns), and
the region compare gets a copy of the line address for each group of
four regions, with the group choice moved to the next stage
(`r1_upper_check`, -0.40 ns in run 08). Port timing is unchanged
(doc/interface.rst). Synthesis now gives 41,601 cells and 780,608 um2,
52.50% of the fixed core.

## What is closed and what is open

Closed: the specification and port contract; the Murphi models of the
ordering protocol (`make model`, no errors); the RTL at full size; the
reference model and the self-checking bench (15 runs), coverage and
mutants; the constraints of both modes; the flow from synthesis through
scan, the scripted clock tree, routing, the ECO stage, fill and GDS to the
hand-off views (GDS, netlist, LEF, SPEF and Liberty at both corners, the
Liberty written from libraries aged by 5%, SDC of both modes), which
`make views-check` compares with the routed block; `make signoff` from a
clean checkout. In run 11 setup and hold are met in both modes at every
corner, and routing, parasitics and LVS pass. The own checks (reset
domains, the flow's constraint check, floorplan and chains on the routed
database, scan shift through every chain of the final netlist, four-state
after reset, utilization, views, clock report, the ECO's open-net check)
ran, and each fails on its bad input (`make reset-domain-bad`,
`reset-domain-sync-bad`, `constrained-bad`, `floorplan-check-bad`,
`scan-sim-broken`, `xcheck-undriven`, `views-check-bad`, `open-net-bad`).

Open, each in `signoff/pending` with its figure and cause:

- Removal of `core_rst_n` in shift at the fast corner (-0.018 ns). The
  delay cell that covers it was inserted by the ECO, which was rejected;
  the global-route stage now inserts it.
- 19 slew misses at the slow corner (up to 0.688 ns) and five scan ports
  without a port buffer. The global-route repair now keeps a 20% margin
  and the stitch buffers every scan port.
- Five antenna nets left after detailed routing's one antenna round; the
  route now allows three.
- The ECO stage's incremental detailed route reroutes and opens clock
  nets that none of its changes touch (6 in run 11, 245 in run 09). The
  stage's own check now rejects such an ECO, but it cannot yet repair
  anything on a routed database.
- The own clock report: skew 0.674 ns at the slow corner, because the
  macro clock pins lead the flops by up to 0.457 ns against the planned
  0.35 ns, and the east output branch sits at 1.40 ns, not 1.60 to 1.65
  ns; 266 trunk segments off Metal4 and Metal5.
- Design-review row 23: a control read accepted just before `core_rst_n`
  falls ends with OKAY and the word held before the reset, not SLVERR.
- The fixes listed after run 11 (commit d67c1ee) have not been through a
  routed run.

Known weaknesses: three mutants survive. By our reading no port can tell
any of them from the design, but that is reasoning, not a proof.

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
| `make signoff` | All of the above, the own checks on the routed database, the whole `signoff run`, `runs/signoff_record.rst` and `runs/signoff.csv` (outside CI; about three hours on this machine, of which routing, the ECO and DRC take two) |
| `make model` | The Murphi models (outside CI, about six minutes) |
| `make scan-sim`, `make xcheck`, `make utilization`, `make clock-report` | Own checks: scan shift through every chain, four-state check after reset, utilization, clock insertion, skew and trunk wiring |
| `make views-check` | The hand-off views against the routed block: LEF pins and sides, SPEF corners, and every Liberty arc against the block's own timing at both corners |
| `make reset-domain-bad`, `make reset-domain-sync-bad`, `make constrained-bad`, `make floorplan-check-bad`, `make scan-sim-broken`, `make xcheck-undriven`, `make views-check-bad`, `make open-net-bad`, `make clock-report-bad` | Each own check on a bad input, which it must fail |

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
