"""Draws a placement as a PNG, cells coloured by unit.

usage: $PYTHON_EXE scripts/placement_image.py BOXES PNG
BOXES has one line a box: group, then x1 y1 x2 y2 in um. The group 'die' is the
outline and 'macro' the memory macros; every other group is a unit.
"""
import sys

import klayout.db as db
import klayout.lay as lay

colours = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xffff33,
           0xa65628, 0xf781bf, 0x1b9e77, 0xd95f02, 0x7570b3, 0xe7298a,
           0x66a61e, 0xe6ab02, 0xa6761d, 0x999999]


def main(boxes_path, png_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {}
    numbers = {}
    with open(boxes_path) as boxes:
        for number, line in enumerate(boxes, 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{boxes_path}:{number}: expected a group and four numbers")
            group = fields[0]
            x1, y1, x2, y2 = (float(value) for value in fields[1:])
            if group not in layers:
                numbers[group] = len(numbers) + 1
                layers[group] = layout.layer(numbers[group], 0, group)
            top.shapes(layers[group]).insert(db.DBox(x1, y1, x2, y2))
    if "die" not in layers:
        raise SystemExit(f"{boxes_path}: no die outline")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, True)
    view.clear_layers()
    units = sorted(group for group in layers if group not in ("die", "macro"))
    for group in ["die", "macro"] + units:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{numbers[group]}/0@{index + 1}"
        properties.name = group
        if group == "die":
            properties.frame_color = 0x000000
            properties.fill_color = 0xffffff
            properties.dither_pattern = 1
        elif group == "macro":
            properties.frame_color = 0x404040
            properties.fill_color = 0xbbbbbb
            properties.dither_pattern = 0
        else:
            colour = colours[units.index(group) % len(colours)]
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1600, 1000)

    legend = ", ".join(f"{unit} #{colours[units.index(unit) % len(colours)]:06x}" for unit in units)
    print(f"{png_path}: {legend}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
