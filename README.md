# Woad-TPR

Woad-TPR is the track-level soft-parity recovery engine of a hard-disk drive SoC.
It takes the 4-bit LLRs of up to three failed 4-KiB sectors from the read channel and the two parity syndromes of the good sectors from the buffer manager, runs offset min-sum check updates over both parity sets, and returns extrinsic priors for the next detection pass.
The block is `woad_tpr`, flat in ASAP7 at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.

![placement of woad_tpr at LANES 16](runs/r03_place.png)

Placement of run 3 (three slot banks of six macros, the hub with the syndrome macro at its north edge).

## Targets and results

Figures come from the commit named in each row and the run records in `runs/`.

| Target | Bound | Measured | Source |
|---|---|---|---|
| prior latency, 1 iteration | at most 2,080 cycles | 2,066 cycles | bench, commit 6b33819 |
| sector streaming | at most 2,048 cycles | 2,048 cycles | bench, commit 6b33819 |
| iteration | 65,536 / LANES = 4,096 cycles | 4,096 cycles | bench, commit 6b33819 |
| BIST of 19 macros | at most 12,000 cycles | 7,692 cycles | bench, commit 6b33819 |
| standard cells | about 50,000 (ceiling 100,000) | 64,099 synthesised at LANES 16 | run 2, run 3 |
| utilisation | 53% | 52.2% placed | run 3 |
| outline | 1.6:1 | 445.824 x 278.640 um die | run 3 |
| SLVT share | at most 32% | 15.9% placed | run 3 |
| setup at placement, SS, ideal clock | -47 ps or better | +10.7 ps, TNS 0 | run 3 |
| scan chains | 16, lengths within 5% | 952 to 953 flops, 0.1% | run 3 |
| insertion delay and skew | 350 ps and 80 ps | 468 ps and 196 ps at SS, 312 ps and 141 ps at FF, routed | run 6 |
| routed setup / hold, extracted | 0 ps | setup +13.7 ps SS; hold -16.9 ps SS, -18.0 ps FF (80 endpoints) | run 6 |
| routed utilisation | 53% | 52.96% | run 6 |
| setup and hold after the tree, placement parasitics | 0 ps | setup +7.5 ps SS; hold +9.4 ps SS, +3.1 ps FF | run 5 |
| static IR drop, bist mode | at most 2% | not run | |

## Build and test

The tools needed are OpenROAD, Yosys, Verilator, Icarus Verilog 13, KLayout, OpenROAD-flow-scripts (`FLOW_HOME` names its `flow` folder), Python 3 with NumPy and pytest, and `signoff`, the machine's sign-off command, which judges the design and is the only sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test: model tests, case check, four-state reset check, `signoff --only lock,design,bench,coverage,mutants,faults`, the flow through placement with the floorplan checks, and `signoff --early` on the placed database |
| `make` | every stage to the GDS: synthesis, floorplan, grid, scan swap, placement with scan stitching, clock tree, routing, fill, GDS, checks (routing and GDS not yet run to the end) |
| `make synth floorplan pdn scan_swap place` | one stage at a time; each saves its database in `build/woad_tpr` |
| `python3 model/gen_cases.py` | writes the bench's cases into `tests/cases` |
| `scripts/scan_flush` | shift-mode flush of all 16 chains on the latest database |
| `scripts/clock_report DB REPORT` | insertion and skew at every corner after the tree |
| `signoff run signoff/woad_tpr.toml` | the whole sign-off |

`.ci/run` installs what the test needs and calls `make ci`.
`build/` holds every generated file and is not committed.

## Documents

The specification is in `doc/`: `specification.rst` (function, units, memories), `interface.rst` (ports, packets, registers, engine states, BIST, pin order, bench figures), `pipeline.rst`, `control.rst`, `bist.rst`, `clocking.rst`, `floorplan.rst`, `flow.rst`, `constraints.rst`, `verification.rst`, `test.rst`, `model.rst` and `design_review.rst`.

## What is closed and what is open

Closed, with `signoff run --only` at commit 6b33819:

- lock, design, bench (11 runs), coverage (lines and branches above 99%), mutants (30 of 30 overall, 18 of 20 in control logic; the two survivors are listed with their reasons in the verification document), faults (three planted macro faults each fail the bench).
- `--early` on the placed database: placement taps, sdc, constrained and exceptions in every mode.
- The project's own checks: model tests, case check, four-state reset check, utilisation, SLVT share, floorplan check, scan flush on the stitched placement.

Open:

- Clock tree: the cts stage gives 539 ps of insertion and 202 ps of skew at SS (360 and 145 at FF), against 350 ps and 80 ps; setup and hold are repaired to positive slack with placement parasitics.
- Routing and GDS ran (run 6: no overflow, no router violations), but hold misses at 80 endpoints by up to 18 ps, and the whole `signoff` run (gatesim on the final netlist, equivalence, timing in every mode, power, IR drop, DRC, LVS) has not been run on it.
- The RTL is not frozen.
