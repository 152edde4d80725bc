# Woad-TPR

Woad-TPR is the track-level soft-parity recovery engine of a hard-disk drive SoC.
It takes the 4-bit LLRs of up to three failed 4-KiB sectors from the read channel and the two parity syndromes of the good sectors from the buffer manager, runs offset min-sum check updates over both parity sets, and returns extrinsic priors for the next detection pass.
The block is `woad_tpr`, flat in ASAP7 at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.

![run 15's final layout](runs/r15_final.png)

Run 15's final layout, release 1.3 (445.824 x 278.640 um; macros in three banks and the syndrome unit, the west strip of port units at the left edge).

![run 15's placement by unit](runs/r15_placement.png)

Run 15's placement: the 19 macros by BIST number, bank and store, the standard cells by unit, the 99 spare clusters in red, and the clock tree above its leaves by its routed wires (`flow/placement_view.py`).

## Status

Release 1.3 is run 15: every stage rebuilt from an empty build folder with the RTL of commit a1b7132, in which a configuration response stalled on `rc_out` during BIST holds its beat (the egress output register and skid entry no longer open their clock gates for BIST).
`make signoff` passed its project checks (four-state reset check, scan flush, clock report) and its `signoff run --record` gave SIGNOFF PASS (29 checks passed, `signoff/pending` empty) in func, bist, shift and capture, and wrote `runs/signoff.csv`.
The release run `signoff run signoff/woad_tpr.toml --release` on the same database gave SIGNOFF PASS (30 checks passed, the record check's figures within their tolerance of `runs/signoff.csv`).
`make views` built and read back every view.
Every figure in the table below comes from run 15 (flow of commit a1b7132, sign-off at commit 550b117) unless its source names another; the run record is `runs/r15_release_1_3.rst`.

Earlier releases: 1.2 is run 14 (recorded at commit 7c27581, `runs/r14_release_1_2.rst`), 1.1 is run 12 (commit b612938, `runs/r12_release_1_1.rst`), 1.0 is run 11 (commit e8cfb03, `runs/release_1_0.rst`).
In releases 1.0 to 1.2 a configuration response stalled on `rc_out` during BIST changes under `rc_out_valid`.

## Targets and results

| Target | Bound | Measured | Source |
|---|---|---|---|
| function of the final netlist | equal to RTL and synthesis | equal | sign-off equiv, rtl, gatesim: PASS |
| prior latency, 1 iteration | at most 2,080 cycles | 2,066 cycles | sign-off bench |
| sector streaming | at most 2,048 cycles | 2,048 cycles | sign-off bench |
| iteration | 65,536 / LANES = 4,096 cycles | 4,096 cycles | sign-off bench |
| BIST of 19 macros | at most 12,000 cycles | 7,692 by pin on RTL and on the final netlist, all fail bits clear; a planted cell fails only its macro, at its row, on the final netlist | sign-off bench and gatesim; `scripts/bist_fault -n` |
| standard cells | about 50,000 (ceiling 100,000) | 64,137 synthesised at LANES 16; 78,558 in the final layout, 1,782 spare cells and 3,564 spare ties among them | sign-off size; `scripts/slvt_share` |
| utilisation | 53% | 53.49% with the spares, 53.19% without | `scripts/utilisation`, `scripts/check_spares` |
| spare cells | at most 0.5% of the core; every register within reach | 359.4 um2 (0.297%) in 99 clusters; every register within 28.08 um of a cluster (bound 30 um) | `scripts/check_spares` |
| outline | 1.6:1, die at most 124,300 um2 | 445.824 x 278.640 um (124,224 um2) | sign-off goals |
| SLVT share | at most 32% | 12.93% | `scripts/slvt_share` |
| setup, every mode | 0 ps | +2.3 ps SS, +163.5 ps TT, +221.0 ps FF (func and bist); shift and capture 7.64 ns or more | sign-off slack: PASS |
| hold, every mode | 0 ps | +6.3 ps SS, +3.8 ps TT, +3.4 ps FF in func, bist, shift and capture; shift times all 15,330 chain links | sign-off slack: PASS |
| data slew and capacitance | Liberty limits (320 ps) | 0 pins over; worst 250.6 ps at SS | sign-off electrical: PASS |
| insertion delay | at most 350 ps | 335.8 ps SS, 273.0 ps TT, 240.6 ps FF | `scripts/clock_report` on the extracted final database |
| skew | at most 80 ps | 73.1 ps SS, 65.8 ps TT, 73.9 ps FF, the 99 spare flops among the sinks | `scripts/clock_report` |
| clock-pin slew at TT | at most 60 ps | 38.5 ps, 0 of 15,330 pins over; port skew at most 28.4 ps against 47.15 ps | sign-off clocks: PASS |
| static IR drop, bist mode, 50 um bumps | at most 2% per rail | 0.905% VDD, 0.958% VSS | sign-off ir: PASS |
| scan chains | 16, lengths within 5% | 958 to 959 flops (0.104%), the spare flops included; all 16 flushed on the final database; scan order stage keeps every functional driver | `scripts/scan_flush`, `scripts/check_floorplan`, `flow/check_scan_order.tcl` |
| hold buffers | fewer than run 7's 7,268 | 4,908 after the tree, 447 in the ECO | `cts.rpt`, `eco.rpt` |
| router violations, overflow | 0 | 0 and 0 | route and ECO stages |
| routing rules | clean | 0 opens, 0 shorts, 0 violations | sign-off routing: PASS |
| DRC | clean | 0 violations on the 252 of 1,260 windows that the sign-off samples | sign-off drc: PASS |
| LVS | clean | 0 shorts, 0 opens; no device extracted (the kit has no LVS deck) | sign-off lvs: PASS |
| power, bist mode | none | 137.2 mW at TT, `test=bist` activity | sign-off power: PASS |

## Hand-off views

`make views` builds them from the final database into `build/woad_tpr/views`, after `make signoff`, whose timing facts the readback compares with; `doc/integration.rst` describes each and gives the figures the top needs.

- `woad_tpr.gds`: layout (the macros are empty cells; the kit has no layout for them).
- `woad_tpr.lef`: abstract with every pin open to its edge.
- `woad_tpr.v`: scan-inserted netlist without taps and fill.
- `woad_tpr.spef`: extracted parasitics.
- `woad_tpr_MODE_CORNER.sdc`: func, bist, shift and capture at SS, TT and FF, each port budget against the sign-off's reference register; their port slacks equal the sign-off's (0.00 ps largest difference on every compared path, run 15).
- `woad_tpr_MODE_CORNER_late.lib`, `woad_tpr_MODE_CORNER_early.lib`: late and early timing models of func (bist too), shift and capture at SS, TT and FF, measured on the netlist view with derates (0.00 ps largest difference from the netlist view on every compared path, run 15); the top reads the late model for max and the early one for min analysis, sets derate 1.0 on the block, and drives and loads the ports as the budgets assume.
- `woad_tpr.scandef`, `woad_tpr_scan_chains.txt`: the 16 scan chains with the 99 spare flops (DEF `SCANCHAINS`, and ports, lengths, shift values and parities).
- The netlist, DEF, LEF and GDS carry the spare cells; `doc/integration.rst` (Spare cells) says where they are and how an ECO reaches them.
- `readback.txt`, `scan_readback.txt`: each view read back by OpenROAD, KLayout and OpenSTA, the timing views' port slacks beside the sign-off's, and the scan chain view against the scan flush and the chain report.

The register map, BIST results order and pin order are in `doc/interface.rst`; BIST in `doc/bist.rst`.

## Build and test

The tools needed are OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout, OpenROAD-flow-scripts (`FLOW_HOME` names its `flow` folder), Python 3 with NumPy and pytest, OpenSTA (`sta`, for the views' readback), and `signoff`, the machine's sign-off command, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test: model tests, case check, four-state reset check, the bench at LANES 32 and 64, BIST planted-fault cases on RTL, congestion-map and placement-picture cases, `signoff --only lock,design,bench,coverage,mutants,faults`, the flow through the scan order stage with the floorplan and scan order checks and their planted faults, and `signoff --early` on the placed database |
| `make` | every stage to the GDS, the whole sign-off and the hand-off views: synthesis, floorplan, grid, scan swap, global placement, spare cells, scan stitching and placement, clock tree, scan order and its check, repair, routing, the routed-database ECO, the flavour ECO, fill, routed timing, GDS, congestion map, placement picture, checks, views |
| `make synth floorplan pdn scan_swap global_place spares place tree scan_order cts route eco vt_eco fill gds` | one stage at a time; each saves its database in `build/woad_tpr` and is redone only when its inputs' content changes; `ECO_ROUTE=incremental` makes the ECO stage route only the nets it changed, with the clock nets held |
| `make views` | GDS, LEF with open pins, netlist, SPEF, Liberty and SDC per mode and corner, scan chain view, and their readback against `make signoff`'s timing facts, in `build/woad_tpr/views`; `VIEWS_DB=FOLDER` for another database |
| `make drc_draws` | further draws of the sign-off's DRC windows (`DRC_SEEDS`, default 1 to 10) and the distinct windows that they and the whole sign-off judged (`scripts/drc_windows`) |
| `scripts/bist_fault [-n NETLIST]` | BIST with a planted macro fault, on RTL or a netlist |
| `scripts/bench_lanes [-j JOBS] [LANES ...]` | every run of the bench on `woad_tpr` built with LANES 32 and 64 (or those given), which the sign-off's bench, at 16, does not build |
| `make trial`, `make trial_signoff` | the metal-only trial on a copy of the final database (`flow/eco_trial.tcl`), and its sign-off (`signoff/eco_trial.toml`) after its two bad cases; the script names release 1.2's cells, so both run at commit 7c27581 on release 1.2's database, and neither is part of `make`, `make ci` or a release |
| `scripts/check_spares DATABASE` | the spare clusters' count, places, kinds, ties and reach; utilisation with and without them; the spares an ECO took |
| `scripts/pin_table DATABASE doc/interface.rst` | the pin tables of the interface document |
| `make signoff` | `make final`, the four-state reset check, the bench at LANES 32 and 64, the scan flush, the clock report on the extracted database, and the whole `signoff run --record` |
| `python3 model/gen_cases.py` | writes the bench's cases into `tests/cases` |

`.ci/run` installs what the test needs and calls `make ci`.
`build/` holds every generated file and is not committed.
The route and ECO stages peak at 16 to 29 GB and must run alone on a 48 GB machine.
The stages' stamps hold absolute paths: a clean clone reuses a build folder only at the same path.

## Documents

The specification is in `doc/`: `specification.rst` (function, units, memories), `interface.rst` (ports, packets, registers, engine states, BIST, pin order, bench figures), `pipeline.rst`, `control.rst`, `bist.rst`, `clocking.rst`, `floorplan.rst`, `flow.rst`, `eco.rst` (spare cells, the ECO route, the metal-only procedure), `power.rst`, `integration.rst`, `constraints.rst`, `verification.rst`, `test.rst`, `model.rst` and `design_review.rst`.

## RTL changes

The RTL changed last at commit a1b7132: the clock-gate enables of the egress output register and skid entry no longer hold `bist_active`, so a configuration response stalled on `rc_out` during BIST holds its beat.
The bench run `bist_read` fails on the RTL before it and passes after it; every other run passes on both.
Before it the RTL was frozen at commit 6b33819 through releases 1.0 to 1.2.
An RTL change needs a reason from a report, a review or a failing test, written in its commit.

## What is closed and what is open

Closed on run 15 (release 1.3, flow of commit a1b7132), by sign-off unless named:

- function: equiv, rtl and gatesim on the final netlist with the spares; bench (with `bist_read`), coverage, mutants, faults, structure, crossings, design, size, goals.
- timing: setup and hold in func, bist, shift and capture at SS, TT and FF (slack), corners, parasitics, electrical, sdc, constrained, exceptions, clocks. Capture times `tst_scan_en` into every `SE` pin.
- layout: routing, drc (252 windows), lvs, grid, placement, macros.
- static IR drop and power in bist mode.
- spare cells: 99 clusters of 18 cells after global placement, each input on its own tie, `FIRM`; 0.297% of the core; every register within 28.08 um of a cluster; the west strip's clusters in its group; the spare flops scanned and on ungated leaves. `scripts/check_spares` passes on the final database and fails its three bad cases (`make check`).
- the clock: the flavour ECO (`flow/vt_eco.tcl`: 15 clock cells and one flop swapped, no wire or place changed, `flow/check_vt_eco.tcl`) took the ECO's 88.7 ps of FF skew and 84.7 ps of TT skew within 80 ps.
- the project's scripts on the final database: utilisation with and without the spares, SLVT share, floorplan check with the west-strip fence, spare check, scan order check, scan flush of all 16 chains, four-state reset check, clock report (insertion at most 335.8 ps and skew at most 73.9 ps at SS, TT and FF, the spare flops among the sinks), BIST with planted faults on the final netlist (`scripts/bist_fault -n`, 3 cases).
- the bench at LANES 32 and 64 (`scripts/bench_lanes`): all twelve runs pass at each; it fails on the sign-off fault `drain_start`, which changes only the 64-lane phase drain of `tpr_seq`.
- the views: the SDC views' port slacks equal the sign-off's and the late and early Liberty models' equal the netlist view's, 0.00 ps on every compared path, mode and corner; the scan chain view with the spare flops read back against the scan flush and the chain report.

Open or thin:

- setup at SS is met by 2.3 ps and hold at FF by 3.4 ps. The flavour ECO keeps hold at or above 0 ps, not the ECO's 5 ps margin.
- the flavour ECO's report reads -1,318.6 ps of setup after its swaps in its own session, where fresh sessions on its database read +2.3 ps (`runs/r15_release_1_3.rst`, The flavour ECO); the cause is not found.
- the metal-only trial (`doc/eco.rst`, Rehearsal) names release 1.2's cells and runs on release 1.2's database at commit 7c27581; on it, frozen, bench, equiv, rtl, gatesim and lvs passed, and slack, routing and drc have not run. No trial has run on release 1.3's spares.
- the incremental ECO route (`ECO_ROUTE=incremental`) has not completed on a database with spares. Its DRT-1231 comes from wire ends that the router leaves on flop pins off their access points (`doc/eco.rst`, The ECO route); the flow's closure ECO is a whole route.
- DRC: the sign-off judged 252 of the die's 1,260 windows; `make drc_draws` and its ten further draws have not run on release 1.3.
- the stages' stamps hold absolute paths.
- the sign-off's coverage and mutants count only the code that LANES 16 builds. The code that only 32 and 64 lanes build runs in `scripts/bench_lanes`, with one planted fault; no mutant has been drawn in it and its coverage has not been measured.

`signoff/pending` is empty.
