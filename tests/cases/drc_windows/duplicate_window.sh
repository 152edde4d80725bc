#!/bin/bash
# usage: duplicate_window.sh DRAW_DIR OUT_DIR
# copies one DRC draw of the sign-off into OUT_DIR with its second window
# replaced by its first; scripts/drc_windows must fail on it, since two
# windows of one draw then fall on one square
set -euo pipefail
draw_dir=$1
out_dir=$2
rm -rf "$out_dir"
mkdir -p "$out_dir/drc"
cp "$draw_dir/report.json" "$out_dir/report.json"
for window in "$draw_dir"/drc/window*.gds; do
    ln -s "$(realpath "$window")" "$out_dir/drc/$(basename "$window")"
done
ln -sfn "$(realpath "$draw_dir/drc/window0.gds")" "$out_dir/drc/window1.gds"
