# Woad-TPR

Woad-TPR is the track-level soft-parity recovery engine of a hard-disk drive SoC.
It takes the 4-bit LLRs of up to three failed 4-KiB sectors from the read channel and the two parity syndromes of the good sectors from the buffer manager, runs offset min-sum check updates over both parity sets, and returns extrinsic priors for the next detection pass.
The block is `woad_tpr`, flat in ASAP7 at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.

![run 10's final layout](runs/r10_final.png)

Run 10's final layout (445.824 x 278.640 um; macros in three banks and the syndrome unit, the west strip of port units at the left edge).

## Status

The block is not signed off, and release 1.0 has not been made.

- Run 10 (flow of commits a57353d to f82ef79) routed, repaired and filled the block and ran the whole sign-off: `make signoff` from a clean clone at commit f82ef79.
  Its verdict is SIGNOFF FAIL: 23 checks pass; gatesim, equiv, rtl, routing, drc and lvs fail.
- The failures of function (equiv, rtl, gatesim: 18 registers of bank 1) come from the scan order stage, which moved the input of scan-out buffers that also drove functional loads.
  Commit a28f176 mends `flow/scan_order.tcl`; the rebuilt `6_2_order.odb` passes sign-off's equivalence check.
  The stages from the scan order on were rebuilt up to the routed database (0 violations, no stacked vias); the ECO stage stopped on a crash of the resizer (signal 11), which the present `flow/eco.tcl` avoids. No ECO, fill or sign-off has run on the rebuilt database.
- routing, drc and lvs fail after the ECO's second routing of the block, which wrote stacked vias that the routing stage's own route does not (see below).
- The figures of the run are in the table below and in `runs/r10_closure.rst`.

## Targets and results

Figures of run 10, commit f82ef79, unless the source says otherwise; "sign-off" is `signoff run signoff/woad_tpr.toml` inside `make signoff`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| function of the final netlist | equal to RTL and synthesis | 18 registers of bank 1 differ (scan order fault, mended in a28f176, not yet rebuilt) | sign-off equiv, rtl, gatesim: FAIL |
| prior latency, 1 iteration | at most 2,080 cycles | 2,066 cycles | bench (RTL unchanged since run 7); sign-off bench passes in run 10 |
| sector streaming | at most 2,048 cycles | 2,048 cycles | as above |
| iteration | 65,536 / LANES = 4,096 cycles | 4,096 cycles | as above |
| BIST of 19 macros | at most 12,000 cycles | 7,692 by pin, 7,691 by packet on RTL; run 7's final netlist the same; a planted cell fails only its macro, at its row | bench; gatesim of run 7; `scripts/bist_fault` |
| standard cells | about 50,000 (ceiling 100,000) | 64,238 synthesised at LANES 16; 72,951 in the final layout | sign-off size; `scripts/slvt_share` |
| utilisation | 53% | 53.19% | `scripts/utilisation` |
| outline | 1.6:1, die at most 124,300 um2 | 445.824 x 278.640 um (124,224 um2) | floorplan |
| SLVT share | at most 32% | 13.94% | `scripts/slvt_share` |
| setup, every mode | 0 ps | +6.4 ps SS, +143.4 ps TT, +192.5 ps FF (func and bist) | sign-off slack: PASS |
| hold, every mode | 0 ps | +22.4 ps SS, +12.5 ps TT, +4.6 ps FF | sign-off slack: PASS |
| data slew and capacitance | Liberty limits (320 ps) | 0 pins over, every mode and corner | sign-off electrical: PASS |
| insertion delay | at most 350 ps | 346.9 ps SS, 278.6 ps TT, 243.6 ps FF | `scripts/clock_report` on the extracted final database |
| skew | at most 80 ps | 76.2 ps SS, 73.0 ps TT, 78.7 ps FF | `scripts/clock_report` |
| clock-pin slew at TT | at most 60 ps | 37.8 ps, 0 of 15,231 pins over; port skew within bounds | sign-off clocks: PASS |
| static IR drop, bist mode, 50 um bumps | at most 2% per rail | 0.891% VDD, 0.917% VSS | sign-off ir: PASS |
| scan chains | 16, lengths within 5% | 951 to 952 flops (0.105%); all 16 flushed on the final database | `scripts/scan_flush`, `scripts/check_floorplan` |
| hold buffers | fewer than run 7's 7,268 | 4,639 after the tree, 156 in the ECO | `cts.rpt`, `eco.rpt` |
| router violations, overflow | 0 | 0 and 0 | route and ECO stages |
| routing rules | clean | min-area and corner-spacing items on M2 to M7 (Min_Area M2: 33,137), the first at one of the ECO's stacked vias | sign-off routing: FAIL |
| DRC | clean | 5 judged rules fail on M2, M3 and V1 (V1.M2.EN.2: 36,164 markers in 252 of 1,260 windows) | sign-off drc: FAIL |
| LVS | clean | 15 M2 shapes of the database missing from the GDS; shorts and opens pass | sign-off lvs: FAIL |
| power, bist mode | none | 137.1 mW at TT, `test=bist` activity | sign-off power: PASS |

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
The whole sign-off of run 7 found no fault of function: bench, gatesim on the synthesised and final netlists, equivalence, RTL match, structure and crossings pass.
Run 10's final netlist failed equivalence, RTL match and gatesim through a fault of the scan order stage, not of the RTL (see below).
From now on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## What is closed and what is open

Closed on run 10 (commit f82ef79), by sign-off unless named:

- timing: setup and hold in func, bist, shift and capture at SS, TT and FF (slack), corners, parasitics, data slew and capacitance (electrical), sdc, constrained, exceptions; the flow's own extraction agrees to 0.1 ps.
- clock tree: insertion and skew within 350 ps and 80 ps at every corner (`scripts/clock_report`); clock-pin slew 37.8 ps at TT and port skew (sign-off clocks).
- static IR drop in bist mode: 0.891% on VDD, 0.917% on VSS (ir); power 137.1 mW.
- placement, macros, grid, power; crossings, structure, design, bench, coverage, mutants, faults, size, goals.
- the project's scripts on the final database: utilisation 53.19%, SLVT 13.94%, floorplan check with the west-strip fence, scan flush of all 16 chains, four-state reset check.
- hold buffers: 4,639 after the tree and 156 in the ECO, against run 7's 7,268 and 3,495 of them on scan inputs alone.

Open:

- function of the final netlist (equiv, rtl, gatesim): the scan order stage changed 18 registers of bank 1; `flow/scan_order.tcl` is mended (commit a28f176) and its database passes equiv, but the stages after it have not been signed off again.
- routing, DRC and LVS (gds/wires): the ECO's second routing of the whole block in a new session writes 23,938 stacked `VIA12 VIA23` pairs that the routing stage's own detailed route does not; sign-off's routing check finds min-area and corner-spacing items (33,137 on M2), its DRC fails five M2, M3 and V1 rules, and 15 M2 shapes of the database are missing from the GDS. The present `flow/eco.tcl` gives the ECO's first round a whole global route, as the routing stage has; a session of it ran up to its detailed route, and its routing has not been judged. The fallback is to route the ECO's changes in the routing session, as run 7 did.
- the hand-off views of run 10 were not built: `make views` was stopped once the netlist was found faulty. The views of run 7 are the last built (`doc/integration.rst`).
- release 1.0 and its release run.

`signoff/pending` is empty: no miss has been through three attempts, so none is listed, and the verdict of a sign-off run on the present flow is FAIL until the items above close.
