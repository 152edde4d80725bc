# The routed-database ECO (flow/eco.tcl) against the routed database it
# starts from. It adds hold buffers and resizes cells, so the netlist and the
# base layers change; function, the clock tree, the placed cells, the pins
# and the outline must not. M8 and M9 carry only the power grid, so no
# ECO wire or via reaches them.
include = ["signoff/woad_tpr.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# the layout folder can be named per run: -D layout=FOLDER
[vars]
layout = "build/woad_tpr"

[files]
synth = "build/woad_tpr/1_synth.v"
odb = "$layout/7_eco.odb"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[frozen]
start = "$layout/7_route.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
