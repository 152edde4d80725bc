# Woad-TPR

Woad-TPR is the track-level soft-parity recovery engine of a hard-disk drive SoC.
It takes the 4-bit LLRs of up to three failed 4-KiB sectors from the read channel and the two parity syndromes of the good sectors from the buffer manager, runs offset min-sum check updates over both parity sets, and returns extrinsic priors for the next detection pass.
The block is `woad_tpr`, flat in ASAP7 at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.

![run 11's final layout](runs/r11_final.png)

Run 11's final layout (445.824 x 278.640 um; macros in three banks and the syndrome unit, the west strip of port units at the left edge).

## Status

Release 1.0 is run 11, commit adf812d: `make signoff` from a clean clone gave SIGNOFF PASS (29 checks passed, `signoff/pending` empty), and the release run `signoff run signoff/woad_tpr.toml --release` in the same clone, after `make views`, gave SIGNOFF PASS (30 checks passed, the record check's figures within their tolerance of `runs/signoff.csv`).
The tag `v1.0` marks the commit that records the release; the flow and RTL in it are those of adf812d.
Every figure below comes from that run unless its source names another.
The run record is `runs/r11_signoff.rst`; the release run's record is `runs/release_1_0.rst`.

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
| setup, every mode | 0 ps | +0.9 ps SS, +134.3 ps TT, +185.0 ps FF (func and bist) | sign-off slack: PASS |
| hold, every mode | 0 ps | +13.6 ps SS, +11.6 ps TT, +1.7 ps FF | sign-off slack: PASS |
| data slew and capacitance | Liberty limits (320 ps) | 0 pins over; worst 299.3 ps at SS | sign-off electrical: PASS |
| insertion delay | at most 350 ps | 338.6 ps SS, 272.4 ps TT, 237.7 ps FF | `scripts/clock_report` on the extracted final database |
| skew | at most 80 ps | 68.4 ps SS, 66.5 ps TT, 72.7 ps FF | `scripts/clock_report` |
| clock-pin slew at TT | at most 60 ps | 37.9 ps, 0 of 15,231 pins over; port skew at most 34.6 ps against 47.15 ps | sign-off clocks: PASS |
| static IR drop, bist mode, 50 um bumps | at most 2% per rail | 0.887% VDD, 0.914% VSS | sign-off ir: PASS |
| scan chains | 16, lengths within 5% | 951 to 952 flops (0.11%); all 16 flushed on the final database | `scripts/scan_flush`, `scripts/check_floorplan` |
| hold buffers | fewer than run 7's 7,268 | 4,639 after the tree, 150 in the ECO | `cts.rpt`, `eco.rpt` |
| router violations, overflow | 0 | 0 and 0 | route and ECO stages |
| routing rules | clean | 0 opens, 0 shorts, 0 violations | sign-off routing: PASS |
| DRC | clean | 0 violations on the 252 of 1,260 windows that the tool samples | sign-off drc: PASS |
| LVS | clean | 0 shorts, 0 opens; no device extracted (the kit has no LVS deck) | sign-off lvs: PASS |
| power, bist mode | none | 137.1 mW at TT, `test=bist` activity | sign-off power: PASS |

## Hand-off views

`make views` builds them from the final database into `build/woad_tpr/views`; `doc/integration.rst` describes each and gives the figures the top needs.

- `woad_tpr.gds`: layout (the macros are empty cells; the kit has no layout for them).
- `woad_tpr.lef`: abstract with every pin open to its edge.
- `woad_tpr.v`: scan-inserted netlist without taps and fill.
- `woad_tpr.spef`: extracted parasitics.
- `woad_tpr_ss.lib`, `woad_tpr_tt.lib`, `woad_tpr_ff.lib`: timing models of func mode, one corner a session.
- `woad_tpr_MODE_CORNER.sdc`: func, bist, shift and capture at SS, TT and FF, with the port delays as numbers.
- `readback.txt`: each view read back by OpenROAD, KLayout and OpenSTA; run 11's passes at every corner.

The register map, BIST results order and pin order are in `doc/interface.rst`; BIST in `doc/bist.rst`.

## Build and test

The tools needed are OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout, OpenROAD-flow-scripts (`FLOW_HOME` names its `flow` folder), Python 3 with NumPy and pytest, OpenSTA (`sta`, for the views' readback), and `signoff`, the machine's sign-off command, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test: model tests, case check, four-state reset check, BIST planted-fault cases on RTL, congestion-map cases, `signoff --only lock,design,bench,coverage,mutants,faults`, the flow through placement with the floorplan checks, and `signoff --early` on the placed database |
| `make` | every stage to the GDS and the hand-off views: synthesis, floorplan, grid, scan swap, placement with scan stitching, clock tree, scan order, repair, routing, the routed-database ECO, fill, routed timing, GDS, congestion map, checks, views |
| `make synth floorplan pdn scan_swap place tree scan_order cts route eco fill gds` | one stage at a time; each saves its database in `build/woad_tpr` and is redone only when its inputs' content changes |
| `make views` | GDS, LEF with open pins, netlist, SPEF, Liberty at SS, TT and FF, SDC per mode and corner, and their readback, in `build/woad_tpr/views`; `VIEWS_DB=FOLDER` for another database |
| `scripts/bist_fault [-n NETLIST]` | BIST with a planted macro fault, on RTL or a netlist |
| `scripts/pin_table DATABASE doc/interface.rst` | the pin tables of the interface document |
| `make signoff` | `make final`, the four-state reset check, the scan flush, the clock report on the extracted database, and the whole `signoff run --record` |
| `python3 model/gen_cases.py` | writes the bench's cases into `tests/cases` |

`.ci/run` installs what the test needs and calls `make ci`.
`build/` holds every generated file and is not committed.
The route and ECO stages peak at 16 to 29 GB and must run alone on a 48 GB machine.
The stages' stamps hold absolute paths: a clean clone reuses a build folder only at the same path.

## Documents

The specification is in `doc/`: `specification.rst` (function, units, memories), `interface.rst` (ports, packets, registers, engine states, BIST, pin order, bench figures), `pipeline.rst`, `control.rst`, `bist.rst`, `clocking.rst`, `floorplan.rst`, `flow.rst`, `power.rst`, `integration.rst`, `constraints.rst`, `verification.rst`, `test.rst`, `model.rst` and `design_review.rst`.

## RTL freeze

The RTL is frozen at commit 6b33819, the last commit that changed `rtl/`.
The whole sign-offs of runs 7 and 11 found no fault of function: bench, gatesim on the synthesised and final netlists, equivalence, RTL match, structure and crossings pass.
Run 10's final netlist failed equivalence, RTL match and gatesim through a fault of the scan order stage, not of the RTL; run 11's passes all three.
From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## What is closed and what is open

Closed on run 11 (commit adf812d), by sign-off unless named:

- function: equiv, rtl and gatesim on the final netlist; bench, coverage, mutants, faults, structure, crossings, design, size, goals.
- timing: setup and hold in func, bist, shift and capture at SS, TT and FF (slack), corners, parasitics, electrical, sdc, constrained, exceptions, clocks.
- layout: routing, drc, lvs, grid, placement, macros.
- static IR drop and power in bist mode.
- the project's scripts on the final database: utilisation, SLVT share, floorplan check with the west-strip fence, scan flush of all 16 chains, four-state reset check, clock report, BIST with planted faults on the final netlist.
- the hand-off views, read back at every corner.

Open or thin:

- setup at SS is met by 0.9 ps and hold at FF by 1.7 ps.
- the DRC judged 252 of the die's 1,260 windows; the others were not checked.
- the FF SDC views read -3.0 ps of hold to an output; sign-off reads +1.7 ps or more on every path. The views' difference from the sign-off at the ports was not analysed (`doc/integration.rst`, Port budgets).
- no check of function follows the scan order stage inside the flow; run 10's fault there surfaced only in sign-off's equiv.
- the first round of the ECO routes the whole block again; a route that keeps the unchanged wires in a new session has not been tried since the extraction fault was found.

`signoff/pending` is empty.
