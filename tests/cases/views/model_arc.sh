#!/bin/bash
# usage: model_arc.sh VIEWS_DIR VIEWS_WORK OUT_DIR
# writes into OUT_DIR a copy of the func models at SS whose first setup check
# (rise and fall) is 2 ps smaller in the late model, with links to the
# netlist view, the func SDC view at SS and the netlist view's port slacks;
# the models' readback must fail on it, since that input's setup slack then
# reads 2 ps more than the netlist view's
set -euo pipefail
views_dir=$1
work_dir=$2
out_dir=$3
mkdir -p "$out_dir"
ln -sfn "$(realpath "$views_dir/woad_tpr.v")" "$out_dir/woad_tpr.v"
ln -sfn "$(realpath "$views_dir/woad_tpr_func_ss.sdc")" "$out_dir/woad_tpr_func_ss.sdc"
ln -sfn "$(realpath "$views_dir/woad_tpr_func_ss_early.lib")" "$out_dir/woad_tpr_func_ss_early.lib"
ln -sfn "$(realpath "$work_dir/port_slacks_func_ss.txt")" "$out_dir/port_slacks_func_ss.txt"
late=$views_dir/woad_tpr_func_ss_late.lib
changed=$out_dir/woad_tpr_func_ss_late.lib
awk '
    /timing_type : setup_rising;/ && arc == 0 { arc = 1 }
    arc == 1 && /^ *values\("[-0-9.]+"\);/ {
        match($0, /"[-0-9.]+"/)
        value = substr($0, RSTART + 1, RLENGTH - 2)
        sub(/"[-0-9.]+"/, sprintf("\"%.5f\"", value - 2.0))
        if (++changed == 2) { arc = 2 }
    }
    { print }' "$late" > "$changed"
test "$(diff "$late" "$changed" | grep -c '^>')" -eq 2
