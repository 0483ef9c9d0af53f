# iecc_checker

`iecc_checker` is the inline-ECC read checker of an automotive LPDDR4
controller, one instance per x16 channel. It pairs data lines that the
scheduler returns tagged and out of order with their SECDED check fields
from a reserved DRAM region, corrects single-bit errors, marks double-bit
errors with SLVERR, and returns the lines on an AXI4 R channel in request
order. It runs at 133 MHz on IHP SG13G2 under AEC-Q100 Grade 1 rules, with
eight two-port 256x32 SRAM macros and a 40-entry ordered window.

![Routed iecc_checker](doc/images/iecc_checker_routed.png)

The picture is the routed block of run 27, written by
`scripts/layout_picture.tcl`: staging and check-line macros in facing
pairs along the north and south edges, request and R-channel pins on the
west edge, PHY and fetch pins on the east edge, control, clock and scan
pins on the south edge.

**Status: release 1.3 (commit 1ed767a, tag `v1.3`) is signed off and is
the hand-off.** It adds the
corrected-error interrupt threshold (`CE_THRESHOLD`, register map version
0x02) and mends the beat count of `phy_return`, which wrote the next line
on a dropped beat's tag one beat rotated. Both are in the RTL, and the
block was laid out again by the flow. Run 27 (runs/26) gave `SIGNOFF PASS
iecc_checker: 28 passed` with every own check passing. Its figures are
from run 26's database up to the detailed route (a fresh clone of
aabc931), finished by the ECO rounds of commit 1e5dc7a, with views and
sign-off at 6a96307. Run 28, a fresh clone of 6a96307, rebuilt it from
nothing with the same verdict and figures, and `signoff run --release`
passed on both builds (30 passed). doc/release_notes.rst gives each
release's commit and figures. Release 1.2 (commit ccdb164, run 23) is
the previous hand-off. `signoff/pending` is empty.

Figures below come from run 27 unless a row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at the slow corner, OCV and aging derate | 7.52 ns | setup WNS +0.096 ns (`chk_req_addr[2]` output), met in both modes at every corner | runs/26, run 27 sign-off |
| Hold and removal, both modes | 0 ns | hold met (+0.028 ns at the fast corner in both modes, at an SRAM data input); removal and recovery met | run 27 sign-off |
| Throughput with check-line hits | 4.0 cycles a line | 4.00 | bench `test=workload` |
| Retire latency | 6 cycles | 5 (largest over all runs) | bench, all runs |
| Insertion delay | 2.7 ns | latest 2.056 ns, mean 1.880 ns (slow, extracted); latest 0.914 ns (fast) | run 27, `make clock-report` |
| Skew over all sinks | 0.6 ns | 0.538 ns (slow), 0.224 ns (fast), 9,863 flops and 16 macro clock pins; east output registers at 1.518 to 1.541 ns (slow) | run 27, `make clock-report` |
| Clock trunks on Metal4/Metal5 at double width | all trunk segments | 0 segments off Metal4/Metal5 beyond pin access at both corners | run 27, `make clock-report` (runs/27_clock_report.txt) |
| Max transition, capacitance and fanout | 0.6 ns, Liberty's limits, 8 | no pin over (worst slew 0.564 ns, at an SRAM data input); every port buffered | run 27 sign-off |
| Antenna | no violation | none | run 27 sign-off |
| DRC and LVS | clean | 0 DRC markers; LVS clean | run 27 sign-off |
| Static IR drop | 2% a rail | 0.089% (1.07 mV) on VDD, 0.081% (0.98 mV) on VSS, fed over all TopMetal1 pins, which shows little; the SoC feed points are not yet given to the check | run 27 sign-off |
| Power on the workload | reported | 79.1 mW at the typical corner on the workload run, 17.9 mW of it in the clock network and 27.2 mW in the macros (activity without cell delays, so glitches are left out) | run 27 sign-off |
| Size | about 32,000 instances (estimate) | 41,787 cells at synthesis without buffers and ties, 52,119 with them (WINDOW_DEPTH 40, the nearest accepted depth; 41,170 at RTL freeze); 62,104 placed cells | run 27 |
| Outline | fixed at RTL freeze | core 2106.24 x 1402.38 um, die 2146.56 x 1447.74 um (3.108 mm2); utilization 52.61% at synthesis | run 27 |
| Scan | 8 chains | 8 chains of 1,232 or 1,233 flops (9,863); shift simulation of the final netlist passes through every chain | run 27 |
| Bench, coverage, mutants | pass, 90%, 85% of 30 and 70% of 20 | pass; 99.7% lines, 99.6% branches; 30 of 30 and 18 of 20 | run 27 sign-off |

## RTL freeze

The RTL was frozen at commit 3d53c58, where the flow's synthesis gave
41,170 cells (buffers and ties aside) and 767,655 um2 of cells. With the
770,133 um2 of the eight macros a 3:2 core at 52% utilization was
2,106.24 x 1,402.38 um in a die of 2,146.56 x 1,447.74 um (3.108 mm2),
and the floorplan has taken those figures as given since. These RTL
changes came after the freeze, each with a report, a review or a failing
test as its reason:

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
- Release 1.3 (aabc931): the CE interrupt threshold (module
  `ce_threshold`, `CE_THRESHOLD` at 0x01C, map version 0x02), specified
  in doc/interface.rst and reviewed in design-review rows 38 to 46, and
  the beat count of `phy_return`, which now advances only on a beat that
  the window or the directory takes. The directed cases of
  `test=protocol` fail without that change (runs/26).

## What is closed and what is open

Closed: the specification and port contract; the Murphi models of the
ordering protocol (`make model`, no errors); the RTL at full size; the
reference model and the self-checking bench (15 runs), coverage and
mutants; the constraints of both modes; the flow from synthesis through
scan, the scripted clock tree, the trunk-first route (the trunk stage,
then global and detailed routing with the trunk held), the ECO stage,
fill and GDS to the hand-off views (GDS, netlist, LEF, SPEF and Liberty
at both corners, the late Liberty written from libraries aged by 5% and
an early Liberty for hold, SDC of both modes), which `make views-check`
compares with the routed block; `make signoff` to SIGNOFF PASS (runs 16,
20, 21, 23 and 27, runs 21 and 23 from fresh clones of main); the
clock-trunk layer rule (run 27: 0 segments off Metal4 and Metal5 beyond
pin access); design-review row 23 (a read accepted just before a core
reset ends with SLVERR), in RTL, bench and layout (runs 20, 21 and 23);
release 1.3's CE interrupt threshold and beat-count mend, in RTL, bench
and layout (runs 26 and 27).
The own checks (reset domains, the flow's constraint check, floorplan and
chains on the routed database, scan shift through every chain of the
final netlist, four-state after reset, utilization, views, clock report,
the trunk stage's wiring check, the ECO's open-net check and its verdict)
ran, and each fails on its bad input (`make reset-domain-bad`,
`reset-domain-sync-bad`, `constrained-bad`, `floorplan-check-bad`,
`scan-sim-broken`, `xcheck-undriven`, `views-check-bad`, `open-net-bad`,
`eco-verdict-bad`, `clock-report-bad`, `trunk-check-bad`). The own
checks pass on runs 27 and 28, and every bad-input target passed in run
28's folder once two of them had their damage steps mended (runs/26).

How the trunk rule was closed: five attempts (runs 08 to 15 and 22,
listed in runs/22) left trunk segments on Metal2 and Metal3, because the
detailed router treats a guide's layer as a cost only. Run 22 routed the
trunk before anything else, in a stage of its own (`4_4_trunk`,
`flow/trunk.tcl`), with Metal2 and Metal3 closed outside windows at the
trunk pins, and held it through the rest of the flow; it met the rule
after the detailed route but stopped on four failures. Run 23 fixed each
at its cause (runs/23): a diode under a Metal4 wire of each trunk pin's
own island, joined by a via stack that the stage writes (the router had
joined run 22's diodes over Metal5, where they could not protect the
gate); diodes numbered again without gaps, on which `repair_antennas`
had crashed; held wires stored half a width short at each end, since the
router extends special wires and had kept 5 markers that the database
does not have; and the trunk stage judged by `check_drc` on its own
database (`flow/trunk_check.tcl`). Two input nets that stayed over the
Metal3 antenna ratio through rows full of scan flops were routed again
with Metal2 and Metal3 closed between their port and gate.

Change 1 (the CE interrupt threshold) was first made as a functional ECO
on release 1.2's routed database. It did not close (runs/24: setup
-1.83 ns at `IRQ_STATUS.CE` with the cone spread over free sites, and a
router marker left by its antenna step), and release 1.3 lays the change
out from the RTL instead. The ECO's scripts, patches and configuration
stay in `eco/` outside the build and CI. They run at commit 3ed3230
(`make eco`, `make eco-signoff`), where `rtl/` is still release 1.2's.

Open, outside `signoff/pending`, as doc/integration.rst lists them: the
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

- The worst setup path of run 27 is an east output (`chk_req_addr[2]`,
  +0.096 ns at the slow corner; run 23: `chk_req_valid`, +0.049 ns), and
  the global route's own verdict read -0.353 ns before detailed routing,
  on the request tracker's region-match and offset path, short of the
  +0.10 ns that the flow asks for at that stage; the signoff target
  routes on regardless (`ROUTE_FORCE`). The margin of the east outputs
  rests on their branch of the tree (design-review row 25).
- Hold at the fast corner is met by 0.028 ns (run 27), at an SRAM data
  input of check-line slice 2.
- The ECO rounds' repeater rule (a buf_8 halfway to each far group of a
  missing net's loads) has met one net, run 27's `net32047`, and its
  thresholds (500 um of reach, groups of 150 um, 300 um away) come from
  that net alone.
- A dropped beat between two beats of one line, and a check beat for a
  slot whose fetch is waiting on `chk_req` but not yet accepted, are in
  no directed case, and the interface note does not say what either does.
  The RTL keeps a line whole around a dropped beat and counts a fetch as
  outstanding from its handshake.
- The trunk stage's wiring check does not count a `check_drc` marker of
  one net whose box lies wholly in that net's own metal; it lists them
  (10 in run 23). `check_drc` gives such markers where a wide trunk wire
  meets its own jogs, also on run 21's block, whose GDS passed the
  sign-off's DRC; the sign-off's DRC judges the final layout.
- A trunk diode that finds no free site takes the place of a cell, which
  the detailed placer then moves (85.1 um in run 23) before any signal is
  routed; the global-route stage's repair times the block with it.
- Parts of the route stage's and the ECO's new antenna and clock-wire
  steps ran in run 23 without their case arising, so they are not yet
  seen to work: the route stage's island diode for a data net found no
  free site for either of its two pins and wrote no stack (the
  upper-layer reroute cleared both nets), and the ECO's clock-wire
  write-back found no clock wire destroyed.
- The stages up to detailed routing time against the kit's cell
  libraries (revision 0.1.4), and the ECO and the sign-off against the
  flow platform's copies (0.1.3). The kit's pin capacitance ranges read
  setup about 0.15 ns and fast hold about 0.01 ns worse (runs/15), so the
  earlier stages carry that as margin. The hand-off Liberty is written
  from the kit's libraries, so its arcs carry the same difference against
  the sign-off's view.
- The finish stage's own timing line reads the nominal extraction at both
  corners on the kit's libraries, not the sign-off's view (run 27: setup
  +0.115 ns where the sign-off gives +0.096 ns, fast hold +0.019 ns where
  it gives +0.028 ns). The run record shows it as the flow's progress
  figure; only the sign-off's figures count.
- The ECO's verdict rules are seen to reject each bad outcome on
  figures and a router report written for the test (`make
  eco-verdict-bad`). On real databases they have rejected open and
  rewired clock nets (runs/15), a result worse on setup and slew than its
  input (run 17's ECO, runs/17), and results with DRC markers left
  (runs/18 and run 19's two functional rounds, runs/19). The held-net
  route left a new cell no clean pin access where held clock wiring
  passed close to it in run 19; part of that may have been the held
  wires' extension that run 23 corrected. In run 26 they rejected two
  rounds that left more slew misses than they found (runs/26). In run 27
  the first round placed two repeaters and four hold cells and routed 34
  nets with 0 markers.
- With both corners loaded, OpenROAD's fast scene reads the generated
  `lite_clk`'s clock path with the slow corner's delays (capture at
  1.42 ns where the fast corner alone gives 0.87 ns, runs/18). The flow's
  functional sessions load both corners, so their fast-corner hold into
  the lite flops is pessimistic. The hand-off models and the timing views
  are written with one corner loaded in each session.

Two mutants survive (survivors 107 and 109 of the sign-off's draw in
run 27). By our reading no port can tell either from the design, but that
is reasoning, not a proof.

- 107: the stale flags without their reset. They are read only together
  with the slot's valid bit, which the reset clears. Every slot is unheld
  in and just after a reset, so the first edge in the reset (or, in test
  mode, the first after it) clears the flags before a slot can be valid
  again.
- 109: slot 8's count-is-zero term stuck at 1 frees a stale slot at its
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
| `make cts`, `make trunk`, `make route`, `make route-eco`, `make finish`, `make views` | Clock tree and repair, the trunk stage (`4_4_trunk`: the clock trunk routed on its own, its antenna diodes and its wiring check), global and detailed routing with the trunk held, the repair rounds on the extraction, fill and GDS, hand-off views |
| `make signoff` | All of the above, the own checks on the routed database, the whole `signoff run`, `runs/signoff_record.rst` and `runs/signoff.csv` (outside CI; 1 h 50 min in run 23 on this machine, most of it in routing and the sign-off's DRC; it ends with an error if the sign-off or an own check fails, after writing the record) |
| `make model` | The Murphi models (outside CI, about six minutes) |
| `make scan-sim`, `make xcheck`, `make utilization`, `make clock-report` | Own checks: scan shift through every chain, four-state check after reset, utilization, clock insertion, skew and trunk wiring |
| `make clock-report-trunk`, `make signoff TRUNK_ROUTE=0` | The clock report's trunk scope on the trunk stage's database; the flow of release 1.1, with the trunk routed together with the other nets |
| `make views-check` | The hand-off views against the routed block: LEF pins and sides, SPEF corners, and every arc of the late and early Liberty models against the block's own timing at both corners |
| `scripts/integration_figures.py build/checks/views build/iecc_checker/views`, `scripts/clock_report_excerpt.sh` | Print the port, clock and view figures that doc/integration.rst and doc/release_notes.rst quote; write the runs/ excerpt of the clock report. Each fails on a missing or unreadable input |
| `make reset-domain-bad`, `make reset-domain-sync-bad`, `make constrained-bad`, `make floorplan-check-bad`, `make scan-sim-broken`, `make xcheck-undriven`, `make views-check-bad`, `make views-check-early-bad`, `make open-net-bad`, `make eco-verdict-bad`, `make clock-report-bad`, `make trunk-check-bad` | Each own check on a bad input, which it must fail |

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
| `eco/` | Change 1 as a functional ECO on release 1.2, set aside and outside the build and CI: patches, the cone's synthesis, the ECO stage, its route session, its configuration and its make fragment, which run at commit 3ed3230 |
| `scripts/` | Own checks and the run record |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, release notes, design review, model checking |
| `runs/` | Run table and records |
| `tests/cases/` | Inputs that the project's own checks fail on |
