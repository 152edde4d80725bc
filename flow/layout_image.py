"""Draws the routed layout of a GDS as a PNG: the signal and clock layers M2
to M7 in strong colours, the M8 power straps faint, and the die outline.

usage: $PYTHON_EXE flow/layout_image.py GDS PNG
"""
import sys

import klayout.lay as lay

# GDS layer, name, colour; the platform's own layer colours are too pale to read at this scale
LAYERS = [
    (80, "M8", 0xd0d0d0),
    (20, "M2", 0x1f77b4),
    (30, "M3", 0xd62728),
    (40, "M4", 0x2ca02c),
    (50, "M5", 0xff7f0e),
    (60, "M6", 0x9467bd),
    (70, "M7", 0x17becf),
    (235, "die", 0x000000),
]


def main(gds_path, png_path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds_path, True)
    view.clear_layers()
    for number, name, colour in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 1 if name in ("M8", "die") else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 2400, 1500)
    print(f"{png_path}: {', '.join(name for _, name, _ in LAYERS)} of {gds_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
