"""Draws a GDS as a PNG with the platform's layer colours.

usage: $PYTHON_EXE flow/layout_image.py GDS PNG
"""
import os
import sys

import klayout.lay as lay


def main(gds_path, png_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 2400, 1500)
    print(f"{png_path}: {gds_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
