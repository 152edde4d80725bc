# the bump feed points come from the power-grid stage, which checks that they match
include = ["signoff/woad_tpr.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# the layout folder can be named per run: -D layout=FOLDER
[vars]
layout = "build/woad_tpr"

[files]
synth = "build/woad_tpr/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
ports = ["tst_scan_in*", "tst_scan_out*"]
hold = { tst_scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement, so the synthesised netlist has no scan path"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[power]
workload = "test=bist"

[[fault]]
patch = "tests/faults/stuck_cell.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/alias_rows.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_bank_cell.patch"
fails = "bench"

# the sign-off's bench builds 16 lanes, which build no phase drain
[[fault]]
patch = "tests/faults/drain_start.patch"
command = "scripts/bench_lanes"
says = "BENCH LANES FAIL: LANES 64"
