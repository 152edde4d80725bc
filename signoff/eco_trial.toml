# The metal-only trial of release 1.2 (flow/eco_trial.tcl) against the
# released final database. It takes spare cells and joins them by metal
# alone, so the cells, their places and the clock tree must not change, and
# it keeps function, so equiv compares the trial's netlist with the release's
# synthesised one. M8 and M9 carry only the power grid, so no trial wire or
# via reaches V7 or above. There is no exception: a correct trial moves no
# spare, and an exception would hide one that moved (design review DR-16).
# Checks of the trial: frozen, equiv, rtl, gatesim, bench, slack, routing,
# drc and lvs (design review DR-19).
include = ["signoff/woad_tpr.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# the release's layout folder and the trial's can be named per run:
# -D layout=FOLDER -D trial=FOLDER
[vars]
layout = "build/woad_tpr"
trial = "build/woad_tpr/trial"

[files]
synth = "build/woad_tpr/1_synth.v"
odb = "$trial/eco_trial.odb"
gds = "$trial/eco_trial.gds"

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

[frozen]
start = "$layout/final.odb"
keep = ["base_layers", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
