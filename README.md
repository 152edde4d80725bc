# Woad-TPR

Woad-TPR is the track-level soft-parity recovery engine of a hard-disk drive SoC.
It takes the 4-bit LLRs of up to three failed 4-KiB sectors from the read channel and the two parity syndromes of the good sectors from the buffer manager, runs offset min-sum check updates over both parity sets, and returns extrinsic priors for the next detection pass.
The block is `woad_tpr`, flat in ASAP7 at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.

![run 12's final layout](runs/r11_final.png)

Run 12's final layout (445.824 x 278.640 um; macros in three banks and the syndrome unit, the west strip of port units at the left edge). Run 12 rebuilt every stage from an empty build folder, and its picture is byte for byte run 11's (`runs/r11_final.png`).

![run 12's placement by unit](runs/r12_placement.png)

Run 12's placement: the 19 macros by BIST number, bank and store, the standard cells by unit, and the clock tree above its leaves by its routed wires (`flow/placement_view.py`).

## Status

Release 1.1 is run 12: every stage rebuilt from an empty build folder in a clean clone at a new path (flow and RTL of release 1.0, commit adf812d, unchanged), signed off with the shift constraints of commit 593f3c6.
`make signoff` at commit 7999f74 gave SIGNOFF PASS (29 checks passed, `signoff/pending` empty) in func, bist, shift and capture; `make views` then built and read back every view; the release run `signoff run signoff/woad_tpr.toml --release` on the same database gave SIGNOFF PASS (30 checks passed, the record check's figures within their tolerance of `runs/signoff.csv`).
The tag `v1.1` marks the commit that records the release.
Every figure below comes from run 12 unless its source names another; run 12 repeats run 11 (release 1.0, tag `v1.0` on commit e8cfb03) in every flow figure that both have.
The run record is `runs/r12_release_1_1.rst`; release 1.0's are `runs/r11_signoff.rst` and `runs/release_1_0.rst`.

Release 1.2 is in work and not signed off.
It makes the block ready for a metal-only ECO: spare cells in the base layers, an ECO route that keeps unchanged wires, and a rehearsed metal-only change (`doc/eco.rst`).
Run 13 (`runs/r13_spares.rst`) is its first build: run 12's stages to global placement, then the spare stage of commit 9a51933 and every later stage, with a whole-route ECO; it is not a release.
The table below stays release 1.1's; run 13's figures are in its record and under "Release 1.2: done and open".

## Targets and results

| Target | Bound | Measured | Source |
|---|---|---|---|
| function of the final netlist | equal to RTL and synthesis | equal | sign-off equiv, rtl, gatesim: PASS |
| prior latency, 1 iteration | at most 2,080 cycles | 2,066 cycles | sign-off bench |
| sector streaming | at most 2,048 cycles | 2,048 cycles | sign-off bench |
| iteration | 65,536 / LANES = 4,096 cycles | 4,096 cycles | sign-off bench |
| BIST of 19 macros | at most 12,000 cycles | 7,692 by pin, 7,691 by packet, on RTL and on the final netlist, all fail bits clear; a planted cell fails only its macro, at its row, on the final netlist | sign-off bench and gatesim; `scripts/bist_fault -n` |
| standard cells | about 50,000 (ceiling 100,000) | 64,238 synthesised at LANES 16; 72,937 in the final layout | sign-off size; `scripts/slvt_share` |
| utilisation | 53% | 53.19% | `scripts/utilisation` |
| outline | 1.6:1, die at most 124,300 um2 | 445.824 x 278.640 um (124,224 um2) | sign-off goals |
| SLVT share | at most 32% | 13.94% | `scripts/slvt_share` |
| setup, every mode | 0 ps | +0.9 ps SS, +134.3 ps TT, +185.0 ps FF (func and bist); shift 8.18 ns, capture 9.06 ns or more | sign-off slack: PASS |
| hold, every mode | 0 ps | +13.6 ps SS, +11.6 ps TT, +1.7 ps FF in func, bist, shift and capture; shift times all 15,231 chain links | sign-off slack: PASS |
| data slew and capacitance | Liberty limits (320 ps) | 0 pins over; worst 299.3 ps at SS | sign-off electrical: PASS |
| insertion delay | at most 350 ps | 338.6 ps SS, 272.4 ps TT, 237.7 ps FF | `scripts/clock_report` on the extracted final database |
| skew | at most 80 ps | 68.4 ps SS, 66.5 ps TT, 72.7 ps FF | `scripts/clock_report` |
| clock-pin slew at TT | at most 60 ps | 37.9 ps, 0 of 15,231 pins over; port skew at most 34.6 ps against 47.15 ps | sign-off clocks: PASS |
| static IR drop, bist mode, 50 um bumps | at most 2% per rail | 0.887% VDD, 0.914% VSS | sign-off ir: PASS |
| scan chains | 16, lengths within 5% | 951 to 952 flops (0.11%); all 16 flushed on the final database; scan order stage keeps every functional driver | `scripts/scan_flush`, `scripts/check_floorplan`, `flow/check_scan_order.tcl` |
| hold buffers | fewer than run 7's 7,268 | 4,639 after the tree, 150 in the ECO | `cts.rpt`, `eco.rpt` |
| router violations, overflow | 0 | 0 and 0 | route and ECO stages |
| routing rules | clean | 0 opens, 0 shorts, 0 violations | sign-off routing: PASS |
| DRC | clean | 0 violations on the 252 of 1,260 windows that the sign-off samples; further draws in `runs/r12_release_1_1.rst` | sign-off drc: PASS; `make drc_draws` |
| LVS | clean | 0 shorts, 0 opens; no device extracted (the kit has no LVS deck) | sign-off lvs: PASS |
| power, bist mode | none | 137.1 mW at TT, `test=bist` activity | sign-off power: PASS |

## Hand-off views

`make views` builds them from the final database into `build/woad_tpr/views`, after `make signoff`, whose timing facts the readback compares with; `doc/integration.rst` describes each and gives the figures the top needs.

- `woad_tpr.gds`: layout (the macros are empty cells; the kit has no layout for them).
- `woad_tpr.lef`: abstract with every pin open to its edge.
- `woad_tpr.v`: scan-inserted netlist without taps and fill.
- `woad_tpr.spef`: extracted parasitics.
- `woad_tpr_MODE_CORNER.sdc`: func, bist, shift and capture at SS, TT and FF, each port budget against the sign-off's reference register; their port slacks equal the sign-off's (0.00 ps difference on every compared path, run 12).
- `woad_tpr_MODE_CORNER_late.lib`, `woad_tpr_MODE_CORNER_early.lib` (from release 1.2's flow): late and early timing models of func (bist too), shift and capture at SS, TT and FF, measured on the netlist view with derates; the top reads the late model for max and the early one for min analysis, sets derate 1.0 on the block, and drives and loads the ports as the budgets assume. Release 1.1's single models differ from the sign-off at the ports by 15 to 76 ps.
- `woad_tpr.scandef`, `woad_tpr_scan_chains.txt`: the 16 scan chains (DEF `SCANCHAINS`, and ports, lengths, shift values and parities).
- `readback.txt`, `scan_readback.txt`: each view read back by OpenROAD, KLayout and OpenSTA, the timing views' port slacks beside the sign-off's, and the scan chain view against the scan flush and the chain report.

The register map, BIST results order and pin order are in `doc/interface.rst`; BIST in `doc/bist.rst`.

## Build and test

The tools needed are OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout, OpenROAD-flow-scripts (`FLOW_HOME` names its `flow` folder), Python 3 with NumPy and pytest, OpenSTA (`sta`, for the views' readback), and `signoff`, the machine's sign-off command, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test: model tests, case check, four-state reset check, BIST planted-fault cases on RTL, congestion-map and placement-picture cases, `signoff --only lock,design,bench,coverage,mutants,faults`, the flow through the scan order stage with the floorplan and scan order checks and their planted faults, and `signoff --early` on the placed database |
| `make` | every stage to the GDS, the whole sign-off and the hand-off views: synthesis, floorplan, grid, scan swap, global placement, spare cells, scan stitching and placement, clock tree, scan order and its check, repair, routing, the routed-database ECO, fill, routed timing, GDS, congestion map, placement picture, checks, views |
| `make synth floorplan pdn scan_swap global_place spares place tree scan_order cts route eco fill gds` | one stage at a time; each saves its database in `build/woad_tpr` and is redone only when its inputs' content changes; `ECO_ROUTE=incremental` makes the ECO stage route only the nets it changed, with the clock nets held |
| `make views` | GDS, LEF with open pins, netlist, SPEF, Liberty and SDC per mode and corner, scan chain view, and their readback against `make signoff`'s timing facts, in `build/woad_tpr/views`; `VIEWS_DB=FOLDER` for another database |
| `make drc_draws` | further draws of the sign-off's DRC windows (`DRC_SEEDS`, default 1 to 10) and the distinct windows that they and the whole sign-off judged (`scripts/drc_windows`) |
| `scripts/bist_fault [-n NETLIST]` | BIST with a planted macro fault, on RTL or a netlist |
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
The whole sign-offs of runs 7 and 11 found no fault of function: bench, gatesim on the synthesised and final netlists, equivalence, RTL match, structure and crossings pass.
Run 10's final netlist failed equivalence, RTL match and gatesim through a fault of the scan order stage, not of the RTL; run 11's passes all three.
From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## What is closed and what is open

Closed on run 12 (release 1.1, flow of commit adf812d, constraints and scripts of commit 7999f74), by sign-off unless named:

- function: equiv, rtl and gatesim on the final netlist; bench, coverage, mutants, faults, structure, crossings, design, size, goals.
- timing: setup and hold in func, bist, shift and capture at SS, TT and FF (slack), corners, parasitics, electrical, sdc, constrained, exceptions, clocks. Shift mode times every chain link with the kit's Liberty too (18,817 endpoints were untimed by such a reader in release 1.0's views).
- layout: routing, drc (252 windows), lvs, grid, placement, macros.
- static IR drop and power in bist mode.
- the project's scripts on the final database: utilisation, SLVT share, floorplan check with the west-strip fence, scan order check, scan flush of all 16 chains, four-state reset check, clock report (insertion at most 338.6 ps and skew at most 72.7 ps at SS, TT and FF), BIST with planted faults on the final netlist.
- the SDC views: their port slacks equal the sign-off's on every compared path in every mode and corner; the scan chain view read back against the scan flush and the chain report.

Open or thin:

- setup at SS is met by 0.9 ps and hold at FF by 1.7 ps.
- the Liberty views do not reproduce the sign-off at the ports. At SS they read 20 to 40 ps more slack than the netlist view in every class, hold included; the model holds one table an arc and folds the clock latency of the block's registers into it (`doc/integration.rst`, Liberty models). Until that is closed, the top must time hold across the block's ports with the netlist, SPEF and SDC views.
- the DRC: the whole sign-off judged 252 of the die's 1,260 windows; the further draws and how much of the die they cover are in `runs/r12_release_1_1.rst`.
- the first round of the ECO routes the whole block again; a route that keeps the unchanged wires in a new session has not been tried since the extraction fault was found.
- the stages' stamps hold absolute paths.

## Release 1.2: done and open

Done, on run 13 (`runs/r13_spares.rst`) unless named:

- spare cells: `flow/spares.tcl` makes 99 clusters of 18 cells (NAND2, NOR2, inverters, AOI21, OAI21, AO21, OA211, XOR2, XNOR2, AO22, buffers, HB delay cells and a scan flop) with a tie for each of their 3,564 inputs, after global placement, `FIRM`, 359.4 um2 (0.297% of the core); every register lies within 28.1 um of a cluster (bound 30 um). `scripts/check_spares` passes on the placed and final databases and fails its three bad cases (`make check`).
- the spare flops are scanned and on ungated clock leaves: the floorplan check passes with 16 chains of 958 and 959 flops, and `scripts/scan_flush` flushes all 16 on the final database; `scripts/bist_fault -n` passes on its netlist.
- the west strip's clusters are in its group; the floorplan check passes on the final database.
- sign-off structure, equiv, rtl and gatesim pass on run 13's routed database with the spares; placement passes on its final database.
- capture times `tst_scan_en` into every `SE` pin (worst SE setup +8,181.4 ps and hold +9.4 ps at FF on run 12's database).
- late and early Liberty models read back within 0.005 ps of the netlist view at every port, mode and corner (run 12's database).
- `ECO_ROUTE=incremental` routes only the changed nets with the clock held: on run 12's routed database 0 router violations, 0 clock nets moved, 331 nets rerouted by the sign-off's frozen check against 59,257 for a whole route.
- `make ci` passes in a clean clone (commit 1bf99fe, 31 minutes).

Open:

- run 13 misses two bounds: hold at FF by 6.8 ps at one macro address pin after the ECO's two rounds (the stage now allows three), and the clock skew at FF by 1.8 ps (81.8 ps against 80 ps).
- the incremental ECO route stopped on run 13's routed database on a pin without an access point (DRT-1231) beside a held clock pin; the flow's closure ECO stays a whole route, and the clock that a held route keeps reads 81.2 ps of FF skew on run 13.
- the metal-only trial (`doc/eco.rst`, Procedure for a metal-only ECO) has not been recorded: it is to run on release 1.2's final database.
- no whole sign-off, views, DRC draws or release run on a database with spares; release 1.2 is to be rebuilt from an empty build folder in a clean clone and tagged `v1.2`.
- the scan chain view has not been built or read back on a database with spares.

`signoff/pending` is empty.
