"""Streams the routed DEF to GDS with KLayout, as the flow's def2stream does.

usage: $PYTHON_EXE flow/stream_gds.py DEF GDS
The platform's .lyt gives the layer map; LEF files and the cells' GDS come from
$FLOW_HOME/platforms/asap7. Instances stay cell references. The macro has no
GDS in the kit, so its cell stays empty (a black box); any other empty cell fails.
"""
import os
import re
import sys

import klayout.db as db

TOP = "woad_tpr"
EMPTY_ALLOWED = re.compile(r"fakeram7_.*")


def main(def_path, gds_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef")]
    gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
    for path in lefs + gds_files + [def_path]:
        if not os.path.isfile(path):
            raise SystemExit(f"missing {path}")

    tech = db.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(TOP)
    if top is None:
        raise SystemExit(f"{def_path} has no cell {TOP}")

    # the cells' LEF views give way to their GDS; vias stay as read
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(TOP)
    out_top.copy_tree(layout.cell(TOP))

    errors = 0
    black_boxes = set()
    for cell in out.each_cell():
        if cell.is_empty():
            if EMPTY_ALLOWED.match(cell.name):
                black_boxes.add(cell.name)
            else:
                print(f"error: cell {cell.name} has no layout")
                errors += 1
        elif cell.name != TOP and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
    if errors:
        raise SystemExit(f"{errors} errors; {gds_path} not written")

    out.write(gds_path)
    instances = sum(1 for _ in out_top.each_inst())
    print(f"{gds_path}: top {TOP}, {out.cells()} cells, {instances} instances in the top cell, "
          f"black boxes: {', '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
