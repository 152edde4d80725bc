#!/bin/bash
# usage: shift_budget.sh VIEWS_DIR OUT_DIR
# writes into OUT_DIR a copy of the func SDC view at SS whose first output
# budget is 2 ps larger, with links to the netlist and SPEF views; the views'
# readback must fail on it, since its port slacks then differ from the
# sign-off's by 2 ps
set -euo pipefail
views_dir=$1
out_dir=$2
mkdir -p "$out_dir"
ln -sfn "$(realpath "$views_dir/woad_tpr.v")" "$out_dir/woad_tpr.v"
ln -sfn "$(realpath "$views_dir/woad_tpr.spef")" "$out_dir/woad_tpr.spef"
sdc=$views_dir/woad_tpr_func_ss.sdc
shifted=$out_dir/woad_tpr_func_ss.sdc
awk 'done == 0 && $1 == "set_output_delay" && $3 == "-clock" { $2 = sprintf("%.4f", $2 + 2.0); done = 1 } { print }' "$sdc" > "$shifted"
test "$(diff "$sdc" "$shifted" | grep -c '^>')" -eq 1
