# Woad-TPR

Woad-TPR is the track-level soft-parity recovery engine of a hard-disk drive SoC.
It takes the 4-bit LLRs of up to three failed 4-KiB sectors from the read channel and the two parity syndromes of the good sectors from the buffer manager, runs offset min-sum check updates over both parity sets, and returns extrinsic priors for the next detection pass.
The block is `woad_tpr`, flat in ASAP7 at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.

![run 14's final layout](runs/r14_final.png)

Run 14's final layout, release 1.2 (445.824 x 278.640 um; macros in three banks and the syndrome unit, the west strip of port units at the left edge).

![run 14's placement by unit](runs/r14_placement.png)

Run 14's placement: the 19 macros by BIST number, bank and store, the standard cells by unit, the 99 spare clusters in red, and the clock tree above its leaves by its routed wires (`flow/placement_view.py`).

## Status

Release 1.2 is run 14: every stage rebuilt from an empty build folder in a clean clone at a new path, with the spare cells of `flow/spares.tcl`, a three-round ECO and the flavour ECO of `flow/vt_eco.tcl`.
`make signoff` at commit a9ab79a passed its project checks (four-state reset check, scan flush, clock report); its `signoff run --record` was stopped by the kernel's OOM killer after 25 checks, and the same command run again on the same database gave SIGNOFF PASS (29 checks passed, `signoff/pending` empty) in func, bist, shift and capture and wrote `runs/signoff.csv`.
`make views` then built and read back every view; the release run `signoff run signoff/woad_tpr.toml --release` on the same database gave SIGNOFF PASS (30 checks passed, the record check's figures within their tolerance of `runs/signoff.csv`).
The tag `v1.2` marks commit 7c27581, which records the release.
Every figure in the table below comes from run 14 (flow of commit a9ab79a, sign-off at commit a9ab79a) unless its source names another; the run record is `runs/r14_release_1_2.rst`.
Release 1.2 is ready for a metal-only ECO on its spares (`doc/eco.rst`); the rehearsal of such an ECO is open (below).

Release 1.1 is run 12: every stage rebuilt from an empty build folder in a clean clone at a new path (flow and RTL of release 1.0, commit adf812d, unchanged), signed off with the shift constraints of commit 593f3c6.
`make signoff` at commit 7999f74 gave SIGNOFF PASS (29 checks passed, `signoff/pending` empty) in func, bist, shift and capture; `make views` then built and read back every view; the release run `signoff run signoff/woad_tpr.toml --release` on the same database gave SIGNOFF PASS (30 checks passed, the record check's figures within their tolerance of `runs/signoff.csv`).
The tag `v1.1` marks the commit b612938 that records it; its record is `runs/r12_release_1_1.rst`.
Release 1.0 is run 11 (tag `v1.0` on commit e8cfb03; `runs/r11_signoff.rst` and `runs/release_1_0.rst`).
Run 13 (`runs/r13_spares.rst`) was the first build with spares; it is not a release.

## Targets and results

| Target | Bound | Measured | Source |
|---|---|---|---|
| function of the final netlist | equal to RTL and synthesis | equal | sign-off equiv, rtl, gatesim: PASS |
| prior latency, 1 iteration | at most 2,080 cycles | 2,066 cycles | sign-off bench |
| sector streaming | at most 2,048 cycles | 2,048 cycles | sign-off bench |
| iteration | 65,536 / LANES = 4,096 cycles | 4,096 cycles | sign-off bench |
| BIST of 19 macros | at most 12,000 cycles | 7,692 by pin on RTL and on the final netlist, all fail bits clear; a planted cell fails only its macro, at its row, on the final netlist | sign-off bench and gatesim; `scripts/bist_fault -n` |
| standard cells | about 50,000 (ceiling 100,000) | 64,238 synthesised at LANES 16; 78,535 in the final layout, 1,782 spare cells and 3,564 spare ties among them | sign-off size; `scripts/slvt_share` |
| utilisation | 53% | 53.50% with the spares, 53.20% without | `scripts/utilisation`, `scripts/check_spares` |
| spare cells | at most 0.5% of the core; every register within reach | 359.4 um2 (0.297%) in 99 clusters; every register within 28.08 um of a cluster (bound 30 um) | `scripts/check_spares` |
| outline | 1.6:1, die at most 124,300 um2 | 445.824 x 278.640 um (124,224 um2) | sign-off goals |
| SLVT share | at most 32% | 12.96% | `scripts/slvt_share` |
| setup, every mode | 0 ps | +5.7 ps SS, +155.6 ps TT, +197.1 ps FF (func and bist); shift and capture 8.01 ns or more | sign-off slack: PASS |
| hold, every mode | 0 ps | +20.8 ps SS, +11.3 ps TT, +1.2 ps FF in func, bist, shift and capture; shift times all 15,330 chain links | sign-off slack: PASS |
| data slew and capacitance | Liberty limits (320 ps) | 0 pins over; worst 309.3 ps at SS | sign-off electrical: PASS |
| insertion delay | at most 350 ps | 335.1 ps SS, 269.5 ps TT, 235.1 ps FF | `scripts/clock_report` on the extracted final database |
| skew | at most 80 ps | 73.6 ps SS, 68.2 ps TT, 73.6 ps FF, the 99 spare flops among the sinks | `scripts/clock_report` |
| clock-pin slew at TT | at most 60 ps | 39.0 ps, 0 of 15,330 pins over; port skew at most 32.9 ps against 47.15 ps | sign-off clocks: PASS |
| static IR drop, bist mode, 50 um bumps | at most 2% per rail | 0.787% VDD, 0.854% VSS | sign-off ir: PASS |
| scan chains | 16, lengths within 5% | 958 to 959 flops (0.104%), the spare flops included; all 16 flushed on the final database; scan order stage keeps every functional driver | `scripts/scan_flush`, `scripts/check_floorplan`, `flow/check_scan_order.tcl` |
| hold buffers | fewer than run 7's 7,268 | 4,579 after the tree, 538 in the ECO | `cts.rpt`, `eco.rpt` |
| router violations, overflow | 0 | 0 and 0 | route and ECO stages |
| routing rules | clean | 0 opens, 0 shorts, 0 violations | sign-off routing: PASS |
| DRC | clean | 0 violations on the 252 of 1,260 windows that the sign-off samples | sign-off drc: PASS |
| LVS | clean | 0 shorts, 0 opens; no device extracted (the kit has no LVS deck) | sign-off lvs: PASS |
| power, bist mode | none | 137.5 mW at TT, `test=bist` activity | sign-off power: PASS |

## Hand-off views

`make views` builds them from the final database into `build/woad_tpr/views`, after `make signoff`, whose timing facts the readback compares with; `doc/integration.rst` describes each and gives the figures the top needs.

- `woad_tpr.gds`: layout (the macros are empty cells; the kit has no layout for them).
- `woad_tpr.lef`: abstract with every pin open to its edge.
- `woad_tpr.v`: scan-inserted netlist without taps and fill.
- `woad_tpr.spef`: extracted parasitics.
- `woad_tpr_MODE_CORNER.sdc`: func, bist, shift and capture at SS, TT and FF, each port budget against the sign-off's reference register; their port slacks equal the sign-off's (0.00 ps difference on every compared path, run 14).
- `woad_tpr_MODE_CORNER_late.lib`, `woad_tpr_MODE_CORNER_early.lib`: late and early timing models of func (bist too), shift and capture at SS, TT and FF, measured on the netlist view with derates (0.00 ps difference from the netlist view on every compared path, run 14); the top reads the late model for max and the early one for min analysis, sets derate 1.0 on the block, and drives and loads the ports as the budgets assume. Release 1.1's single models differ from the sign-off at the ports by 15 to 76 ps.
- `woad_tpr.scandef`, `woad_tpr_scan_chains.txt`: the 16 scan chains with the 99 spare flops (DEF `SCANCHAINS`, and ports, lengths, shift values and parities).
- The netlist, DEF, LEF and GDS carry the spare cells; `doc/integration.rst` (Spare cells) says where they are and how an ECO reaches them.
- `readback.txt`, `scan_readback.txt`: each view read back by OpenROAD, KLayout and OpenSTA, the timing views' port slacks beside the sign-off's, and the scan chain view against the scan flush and the chain report.

The register map, BIST results order and pin order are in `doc/interface.rst`; BIST in `doc/bist.rst`.

## Build and test

The tools needed are OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout, OpenROAD-flow-scripts (`FLOW_HOME` names its `flow` folder), Python 3 with NumPy and pytest, OpenSTA (`sta`, for the views' readback), and `signoff`, the machine's sign-off command, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test: model tests, case check, four-state reset check, BIST planted-fault cases on RTL, congestion-map and placement-picture cases, `signoff --only lock,design,bench,coverage,mutants,faults`, the flow through the scan order stage with the floorplan and scan order checks and their planted faults, and `signoff --early` on the placed database |
| `make` | every stage to the GDS, the whole sign-off and the hand-off views: synthesis, floorplan, grid, scan swap, global placement, spare cells, scan stitching and placement, clock tree, scan order and its check, repair, routing, the routed-database ECO, the flavour ECO, fill, routed timing, GDS, congestion map, placement picture, checks, views |
| `make synth floorplan pdn scan_swap global_place spares place tree scan_order cts route eco vt_eco fill gds` | one stage at a time; each saves its database in `build/woad_tpr` and is redone only when its inputs' content changes; `ECO_ROUTE=incremental` makes the ECO stage route only the nets it changed, with the clock nets held |
| `make views` | GDS, LEF with open pins, netlist, SPEF, Liberty and SDC per mode and corner, scan chain view, and their readback against `make signoff`'s timing facts, in `build/woad_tpr/views`; `VIEWS_DB=FOLDER` for another database |
| `make drc_draws` | further draws of the sign-off's DRC windows (`DRC_SEEDS`, default 1 to 10) and the distinct windows that they and the whole sign-off judged (`scripts/drc_windows`) |
| `scripts/bist_fault [-n NETLIST]` | BIST with a planted macro fault, on RTL or a netlist |
| `make trial`, `make trial_signoff` | the metal-only trial on a copy of the final database (`flow/eco_trial.tcl`), and its sign-off (`signoff/eco_trial.toml`) after its two bad cases |
| `scripts/check_spares DATABASE` | the spare clusters' count, places, kinds, ties and reach; utilisation with and without them; the spares an ECO took |
| `scripts/pin_table DATABASE doc/interface.rst` | the pin tables of the interface document |
| `make signoff` | `make final`, the four-state reset check, the scan flush, the clock report on the extracted database, and the whole `signoff run --record` |
| `python3 model/gen_cases.py` | writes the bench's cases into `tests/cases` |

`.ci/run` installs what the test needs and calls `make ci`.
`build/` holds every generated file and is not committed.
The route and ECO stages peak at 16 to 29 GB and must run alone on a 48 GB machine.
The stages' stamps hold absolute paths: a clean clone reuses a build folder only at the same path.

## Documents

The specification is in `doc/`: `specification.rst` (function, units, memories), `interface.rst` (ports, packets, registers, engine states, BIST, pin order, bench figures), `pipeline.rst`, `control.rst`, `bist.rst`, `clocking.rst`, `floorplan.rst`, `flow.rst`, `eco.rst` (spare cells, the ECO route, the metal-only procedure), `power.rst`, `integration.rst`, `constraints.rst`, `verification.rst`, `test.rst`, `model.rst` and `design_review.rst`.

## RTL freeze

The RTL is frozen at commit 6b33819, the last commit that changed `rtl/`.
The whole sign-offs of runs 7, 11, 12 and 14 found no fault of function: bench, gatesim on the synthesised and final netlists, equivalence, RTL match, structure and crossings pass.
Run 10's final netlist failed equivalence, RTL match and gatesim through a fault of the scan order stage, not of the RTL; run 11's passes all three.
From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## What is closed and what is open

Closed on run 14 (release 1.2, flow of commit a9ab79a), by sign-off unless named:

- function: equiv, rtl and gatesim on the final netlist with the spares; bench, coverage, mutants, faults, structure, crossings, design, size, goals.
- timing: setup and hold in func, bist, shift and capture at SS, TT and FF (slack), corners, parasitics, electrical, sdc, constrained, exceptions, clocks. Capture times `tst_scan_en` into every `SE` pin.
- layout: routing, drc (252 windows), lvs, grid, placement, macros.
- static IR drop and power in bist mode.
- spare cells: 99 clusters of 18 cells after global placement, each input on its own tie, `FIRM`; 0.297% of the core; every register within 28.08 um of a cluster; the west strip's clusters in its group; the spare flops scanned and on ungated leaves. `scripts/check_spares` passes on the final database and fails its three bad cases (`make check`).
- the spares' cost at its cause: the hold miss at a macro address pin (run 13) closed by the ECO's third round; the FF skew (81.8 ps after the ECO) by the flavour ECO (`flow/vt_eco.tcl`: 7 clock cells swapped, no wire or place changed, `flow/check_vt_eco.tcl`).
- the project's scripts on the final database: utilisation with and without the spares, SLVT share, floorplan check with the west-strip fence, spare check, scan order check, scan flush of all 16 chains, four-state reset check, clock report (insertion at most 335.1 ps and skew at most 73.6 ps at SS, TT and FF, the spare flops among the sinks), BIST with planted faults on the final netlist.
- the views: the SDC views' port slacks equal the sign-off's and the late and early Liberty models' equal the netlist view's, 0.00 ps on every compared path, mode and corner; the scan chain view with the spare flops read back against the scan flush and the chain report.

Open or thin:

- the metal-only trial (`doc/eco.rst`, Rehearsal) ran on release 1.2's final database: 3 spares taken, 9 nets edited, 0 other nets moved, slack and clock unchanged; its sign-off gave frozen, bench, equiv, rtl, gatesim and lvs PASS; slack, routing and drc have not run on it, so the trial is not signed off, and `make trial_signoff` has not run as a whole.
- the incremental ECO route (`ECO_ROUTE=incremental`) has not completed on a database with spares. Its DRT-1231 comes from wire ends that the router leaves on flop pins off their access points (`doc/eco.rst`, The ECO route); a fix was tried for one round and is not in the flow. The flow's closure ECO is a whole route.
- hold at FF is met by 1.2 ps and setup at SS by 5.7 ps. The flavour ECO keeps hold at or above 0 ps, not the ECO's 5 ps margin.
- DRC: the sign-off judged 252 of the die's 1,260 windows; no further draw ran on release 1.2 (three were stopped for memory), so `make drc_draws` and its ten draws are open.
- the stages' stamps hold absolute paths.

Release 1.1's closed and open items are in the README at tag `v1.1`, its figures in `runs/r12_release_1_1.rst`.

`signoff/pending` is empty.
