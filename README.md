# iecc_checker

`iecc_checker` is the inline-ECC read checker of an automotive LPDDR4
controller, one instance per x16 channel. It pairs data lines that the
scheduler returns tagged and out of order with their SECDED check fields
from a reserved DRAM region, corrects single-bit errors, marks double-bit
errors with SLVERR, and returns the lines on an AXI4 R channel in request
order. It runs at 133 MHz on IHP SG13G2 under AEC-Q100 Grade 1 rules, with
eight two-port 256x32 SRAM macros and a 40-entry ordered window.

![Routed iecc_checker](doc/images/iecc_checker_routed.png)

The picture is the routed block of run 09, written by
`scripts/layout_picture.tcl`: staging and check-line macros in facing
pairs along the north and south edges, request and R-channel pins on the
west edge, PHY and fetch pins on the east edge, control, clock and scan
pins on the south edge.

**Status: not signed off.** Run 09 (runs/09) rebuilt the block from the
frozen RTL in a fresh clone, through a new ECO stage that repairs on the
extraction read back from SPEF, to GDS and the hand-off views, and ran the
own checks and the whole `signoff run` in both modes at every corner. The
verdict is SIGNOFF FAIL: 21 checks pass, slack and electrical are open,
and routing, antenna, DRC, LVS and parasitics fail. The ECO cleared the
antenna misses, nearly all hold misses and the removal of `core_rst_n` in
shift, but it did not improve setup or slew, and its incremental route
opened 245 clock nets of the tree, so parasitics, routing, DRC and LVS
fail on run 09's layout where run 08's passed. The antenna check fails
only because its pending row is now empty and must go. Every miss stands in `signoff/pending` with its figure and
cause. Figures below come from run 09 (flow commit a270fb8, RTL of
3d53c58) unless a row says otherwise; `runs/signoff_record.rst` and
`runs/signoff.csv` were written by that run. Two changes came after it:
the shift SDC no longer adds the tester's input delay to `lite_rst_n`,
and the ECO stage takes the tree's non-default rule off and routes every
net globally before its detailed route (runs/09 gives what was run on
each).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at the slow corner, OCV and aging derate | 7.52 ns | setup WNS -0.458 ns (35 endpoints, TNS -4.89 ns), worst `phy_data[12]` to `cb_write_data[12]` | runs/09, sign-off |
| Hold, both modes | 0 ns | -0.026 ns at the fast corner on 2 scan-shift hops; removal of `core_rst_n` in shift met | runs/09, sign-off |
| Throughput with check-line hits | 4.0 cycles a line | 4.00 | bench `test=workload` |
| Retire latency | 6 cycles | 5 (largest over all runs) | bench, all runs |
| Insertion delay | 2.7 ns | latest 2.468 ns, mean 1.950 ns (slow, extracted); run 09's report reads a tree with 245 open nets and is not used | runs/08, `make clock-report` |
| Skew over all sinks | 0.6 ns | 0.957 ns (slow), the east output branch at 1.51 ns included; the sign-off's clock check passes | runs/08 |
| Clock trunks on Metal4/Metal5 at double width | all trunk segments | run 08: 2.3 mm on Metal2/Metal3 at single width on 203 segments; run 09: 192 segments before the ECO, 554 after it | runs/08, runs/09 |
| Max transition and capacitance | 0.6 ns, Liberty's limits | 307 pins over at the slow corner (up to 1.84 ns), macro B_DOUT up to 332.6 fF of 64 fF, macro B_MEN and B_ADDR up to 0.61 ns of 0.38 ns (fast corner) | runs/09, sign-off |
| Antenna | no violation | none | runs/09, sign-off |
| DRC and LVS | clean | 580 DRC markers (220 Metal4 and 359 Metal5 minimum area, one Metal4 spacing) and 245 LVS opens, all on the clock nets that the ECO rerouted; run 08's layout was clean | runs/09, sign-off |
| Static IR drop | 2% a rail | 0.11% (1.3 mV) on each rail, fed over all TopMetal1 pins, which shows little; the SoC feed points are not yet given to the check | runs/09, sign-off |
| Power on the workload | reported | 77.3 mW at the typical corner on the workload run (activity without cell delays, so glitches are left out) | runs/09, sign-off |
| Size | about 32,000 instances (estimate) | 41,170 cells at synthesis without buffers and ties (WINDOW_DEPTH 40, the nearest accepted depth) | runs/09 |
| Outline | 3:2 at 52% starting utilization | core 2106.24 x 1402.38 um, 52.06%; die 2146.56 x 1447.74 um | runs/09 |
| Scan | 8 chains | 8 chains of 1,193 or 1,194 flops; shift simulation of the final netlist passes | runs/09 |
| Bench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | pass; 99.7% lines, 99.6% branches; 29 of 30 and 18 of 20 | `make function` after run 09 |

## RTL freeze

The RTL is frozen at commit 3d53c58. At that commit the flow's synthesis
gives 41,170 cells (buffers and ties aside) and 767,655 um2 of cells, and
with the 770,133 um2 of the eight macros a 3:2 core at 52% starting
utilization is 2,106.24 x 1,402.38 um (2.954 mm2) in a die of
2,146.56 x 1,447.74 um (3.108 mm2). The specification gives the table.
From here on an RTL change needs a reason from a report, a review or a
failing test.

## What is closed and what is open

Closed: the specification and port contract; the Murphi models of the
ordering protocol (`make model`, no errors); the RTL at full size, frozen;
the reference model and the twelve-run self-checking bench, coverage and
mutants; the constraints of both modes; the flow from synthesis through
scan, the scripted clock tree, routing, the ECO stage, fill and GDS to the
hand-off views (GDS, netlist, LEF, SPEF and Liberty at both corners, the
Liberty written from libraries aged by 5%, SDC of both modes), which
`make views-check` compares with the routed block; `make signoff` from a
clean checkout. The
own checks (reset domains, the flow's constraint check, floorplan and
chains on the routed database, scan shift through every chain of the final
netlist, four-state after reset, utilization, clock report) ran on it, and
each fails on its bad input (`make reset-domain-bad`,
`reset-domain-sync-bad`, `constrained-bad`, `floorplan-check-bad`,
`scan-sim-broken`, `xcheck-undriven`; the clock report was seen failing on
scratch wires and on this layout). Run 09's sign-off passes design, size,
structure, placement, crossings, equivalence, RTL match, bench, gate-level
simulation, coverage, mutants, corners, clocks, SDC, constrained,
exceptions, macros, grid, power and IR drop.

Open, each in `signoff/pending`: setup at the slow corner (35 endpoints,
worst on the PHY data input into `cb_write_data`, then the control read
data, the macro read path and the tracker's region compare) and two
scan-shift hold hops at the fast corner; 307 slew misses and the macro pins' own capacitance and slew
limits; the 245 clock nets that the ECO's incremental route left open, with
their DRC markers. Since run 09 the ECO stage takes the tree's non-default
rule off before its route, which left 13 open on the same database, not
none, so the committed flow still opens clock nets. The ECO's resizer
buffers new nets as if they had no wire, and some of those nets came out
long, so setup and slew do not improve yet. The own clock report fails on
skew (0.957 ns in run 08 against 0.6 ns, the east branch counted) and on
trunk segments that the router put on Metal2 and Metal3; run 09's report
reads a tree with open nets and is not used. The locked planned size of
64,000 cells differs from the requirements' estimate of about 32,000,
which `signoff/pending` notes.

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
`u_ordered_window.look_select[4]`, out of its repair, because FastRoute in
this OpenROAD build aborts its incremental reroute (GRT-0183), and after
its antenna repair the stage has to route globally again (EST-0005). The
hand-off Liberty carries the aging derate on cell delay only, by scaling
the kit's tables by 1.05 before the model is written, because
`write_timing_model` ignores `set_timing_derate`. It also gives each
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
| `make reset-domain-bad`, `make reset-domain-sync-bad`, `make constrained-bad`, `make floorplan-check-bad`, `make scan-sim-broken`, `make xcheck-undriven`, `make views-check-bad` | Each own check on a bad input, which it must fail |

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
