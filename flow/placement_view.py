"""Draws the placement of a database as a PNG to read beside the routed
picture of flow/layout_image.py: die and core outline, fences, the memory
macros labelled with their number and store, the standard cells coloured by
unit, and the clock tree above its leaves.

usage: $PYTHON_EXE flow/placement_view.py ITEMS PNG
ITEMS is written by flow/placement_view.tcl, one item a line, fields
separated by tabs, coordinates in um. A clock net above the leaves is drawn
by its routed wires, or, unrouted, as lines from its driver to its loads.
It fails, with a one-line reason, when ITEMS has no macro, no standard cell
or no clock net, an unplaced instance, a line that it does not parse, or
fewer or more cell lines than its stats line counts.
"""
import re
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    raise SystemExit("placement_view: this Python has no klayout module; run it with $PYTHON_EXE")

IMAGE_WIDTH = 1600

# unit colours in the order of the units' names; none is black, dark red or
# dark blue, the colours of the tree
UNIT_COLOURS = [0xf58231, 0x3cb44b, 0x42d4f4, 0xffe119, 0x911eb4, 0xf032e6,
                0xbfef45, 0xfabed4, 0x469990, 0xdcbeff, 0x9a6324, 0x808000,
                0xaaffc3, 0xffd8b1, 0xe6194b, 0x4363d8]
TOP_COLOUR = 0xa9a9a9
# the spare cells, drawn last so that their clusters stand out
SPARE_COLOUR = 0xe6194b

# tree cells and the nets they drive, root first: kind, legend text, colour
# of the net's line, fill of the cell's mark (black frame), side of the mark
# (um) and width of the line (um)
TREE_KINDS = [
    ("port", "clk port to root", 0x000000, 0x000000, 0.0, 1.2),
    ("trunk", "trunk root and repeater", 0x000000, 0x000000, 6.0, 1.2),
    ("feed", "feed", 0xb00000, 0xb00000, 4.0, 0.8),
    ("delay", "delay chain cell", 0xb00000, 0xffffff, 2.4, 0.8),
    ("cluster", "cluster buffer", 0x000090, 0x000090, 3.0, 0.45),
    ("other", "other tree buffer", 0x606060, 0xffffff, 3.0, 0.45),
]
KIND_NAMES = [kind for kind, *_ in TREE_KINDS]

# KLayout's scalable sans font; its characters advance about 0.85 of the
# text size (measured on the legend of a 1600 px picture)
TEXT_FONT = 2
CHAR_WIDTH = 0.85

# fields after the item name, and which of them are numbers
ITEM_FORMATS = {
    "design": "s",
    "database": "s",
    "die": "ffff",
    "core": "ffff",
    "region": "sffff",
    "stats": "iiif",
    "macro": "sffff",
    "cell": "sffff",
    "clocknet": "ssii",
    "tree": "sssffff",
    "flight": "sffff",
    "wire": "ssffff",
}


def fail(message):
    raise SystemExit(f"placement_view: {message}")


def read_items(items_path):
    items = {name: [] for name in ITEM_FORMATS}
    try:
        text = open(items_path)
    except OSError as error:
        fail(f"{items_path}: {error.strerror}")
    with text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            name = fields[0]
            form = ITEM_FORMATS.get(name)
            if form is None or len(fields) != len(form) + 1:
                fail(f"{items_path}:{number}: unparsed line: {line.strip()}")
            values = []
            try:
                for kind, field in zip(form, fields[1:]):
                    values.append(float(field) if kind == "f" else int(field) if kind == "i" else field)
            except ValueError:
                fail(f"{items_path}:{number}: unparsed line: {line.strip()}")
            items[name].append(values)
    for name in ("design", "database", "die", "core", "stats"):
        if len(items[name]) != 1:
            fail(f"{items_path}: {len(items[name])} {name} lines, expected 1")
    for name, what in (("macro", "macros"), ("cell", "standard cells"), ("clocknet", "clock net")):
        if not items[name]:
            fail(f"{items_path}: no {what}")
    if not items["flight"] and not items["wire"]:
        fail(f"{items_path}: the clock nets have no loads")
    if len(items["cell"]) != items["stats"][0][0]:
        fail(f"{items_path}: {len(items['cell'])} cell lines, the stats line counts {items['stats'][0][0]}")
    unplaced = items["stats"][0][2]
    if unplaced:
        fail(f"{items_path}: {unplaced} instances are not placed")
    for kind, *_ in items["tree"] + items["flight"] + items["wire"]:
        if kind not in KIND_NAMES:
            fail(f"{items_path}: unknown tree kind {kind}")
    return items


def macro_label(name):
    """Number and store of a macro, in the numbering of the interface's
    BIST registers: bank b holds 6b to 6b+5, the syndrome macro is 18."""
    match = re.match(r"u_bank(\d)/u_(llr|m0|m1)_?(\d)/", name)
    if match:
        bank, store, twin = int(match.group(1)), match.group(2), int(match.group(3))
        number = 6 * bank + {"llr": 0, "m0": 2, "m1": 4}[store] + twin
        return [f"{number}", f"bank {bank}", f"{store.upper() if store == 'llr' else store}[{twin}]"]
    if name.startswith("u_syn/"):
        return ["18", "syndrome"]
    return [name]


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("placement_view")
        self.layers = []

    def layer(self, name, frame, fill, dither=0, width=1, line_style=0):
        index = self.layout.layer(len(self.layers) + 1, 0, name)
        self.layers.append((index, name, frame, fill, dither, width, line_style))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, size, align=db.HAlign.HAlignLeft):
        """Text of size um, its baseline at y and its left end, or its centre, at x."""
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.font = TEXT_FONT
        text.halign = align
        shapes.insert(text)

    def save(self, png_path, box):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.set_config("apply-text-trans", "true")
        cellview = view.show_layout(self.layout, True)
        view.clear_layers()
        for index, name, frame, fill, dither, width, line_style in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@{cellview + 1}"
            properties.name = name
            properties.frame_color = frame
            properties.fill_color = fill
            properties.dither_pattern = dither
            properties.width = width
            properties.line_style = line_style
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(IMAGE_WIDTH * box.height() / box.width())
        view.save_image_with_options(png_path, IMAGE_WIDTH, height, 0, 2, 0, box, False)
        return height


def main(items_path, png_path):
    items = read_items(items_path)
    design = items["design"][0][0]
    database = items["database"][0][0]
    die_x1, die_y1, die_x2, die_y2 = items["die"][0]
    cells, physical, _, utilisation = items["stats"][0]
    die_width = die_x2 - die_x1
    # sizes of text, marks and lines are given in um for a die 446 um wide,
    # which the picture draws at about 3.5 px/um, and scale with the die
    scale = die_width / 446.0
    drawing = Drawing()

    # placement first, so that the outlines and the tree lie over it
    units = sorted({unit for unit, *_ in items["cell"]} - {"top", "spares"})
    unit_names = units + [name for name in ("top", "spares") if any(unit == name for unit, *_ in items["cell"])]
    unit_colour = {unit: UNIT_COLOURS[index % len(UNIT_COLOURS)] for index, unit in enumerate(units)}
    unit_colour["top"] = TOP_COLOUR
    unit_colour["spares"] = SPARE_COLOUR
    unit_shapes = {unit: drawing.layer(unit, unit_colour[unit], unit_colour[unit]) for unit in unit_names}
    unit_counts = dict.fromkeys(unit_names, 0)
    for unit, x1, y1, x2, y2 in items["cell"]:
        unit_shapes[unit].insert(db.DBox(x1, y1, x2, y2))
        unit_counts[unit] += 1

    macro_shapes = drawing.layer("macro", 0x202020, 0xeeeeee, 0, 2)
    for name, x1, y1, x2, y2 in items["macro"]:
        macro_shapes.insert(db.DBox(x1, y1, x2, y2))
    drawing.layer("die", 0x000000, 0xffffff, 1, 2).insert(db.DBox(*items["die"][0]))
    drawing.layer("core", 0x808080, 0xffffff, 1, 1).insert(db.DBox(*items["core"][0]))
    region_shapes = drawing.layer("region", 0x000000, 0xffffff, 1, 2, 2)
    for name, x1, y1, x2, y2 in items["region"]:
        region_shapes.insert(db.DBox(x1, y1, x2, y2))

    # the tree: white halos under the lines keep them apart from the cells
    halo_shapes = drawing.layer("tree halo", 0xffffff, 0xffffff)
    line_shapes = {}
    mark_shapes = {}
    for kind, _, colour, _, _, _ in TREE_KINDS:
        line_shapes[kind] = drawing.layer(f"{kind} net", colour, colour)
    for kind, _, _, fill, _, _ in TREE_KINDS:
        mark_shapes[kind] = drawing.layer(f"{kind} cell", 0x000000, fill, 0, 1)
    width_of = {kind: width * scale for kind, _, _, _, _, width in TREE_KINDS}
    halo = 0.5 * scale
    for kind, layer, x1, y1, x2, y2 in items["wire"]:
        # a routed segment drawn at least as wide as its kind's line
        grow_x = max(0.0, (width_of[kind] - (x2 - x1)) / 2) if x2 - x1 < y2 - y1 else 0.0
        grow_y = max(0.0, (width_of[kind] - (y2 - y1)) / 2) if y2 - y1 <= x2 - x1 else 0.0
        box = db.DBox(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y)
        halo_shapes.insert(box.enlarged(halo, halo))
        line_shapes[kind].insert(box)
    for kind, x1, y1, x2, y2 in items["flight"]:
        points = [db.DPoint(x1, y1), db.DPoint(x2, y2)]
        halo_shapes.insert(db.DPath(points, width_of[kind] + 2 * halo, halo, halo))
        line_shapes[kind].insert(db.DPath(points, width_of[kind]))
    tree_counts = dict.fromkeys(KIND_NAMES, 0)
    mark_size = {kind: size * scale for kind, _, _, _, size, _ in TREE_KINDS}
    for kind, name, master, x1, y1, x2, y2 in items["tree"]:
        half = mark_size[kind] / 2
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        mark_shapes[kind].insert(db.DBox(x - half, y - half, x + half, y + half))
        tree_counts[kind] += 1
    net_counts = dict.fromkeys(KIND_NAMES, 0)
    for name, kind, loads, routed in items["clocknet"]:
        net_counts[kind] += 1
    routed_nets = sum(routed for *_, routed in items["clocknet"])
    unrouted_nets = len(items["clocknet"]) - routed_nets
    how = []
    if routed_nets:
        how.append(f"{routed_nets:,} drawn by their routed wires")
    if unrouted_nets:
        how.append(f"{unrouted_nets:,} as lines from driver to loads")

    # macro labels: number, bank, store, centred near the macro's top. The
    # view draws the text in its text colour, black, and a dot at the text's
    # origin in the layer's colour, white so that it does not show
    text_shapes = drawing.layer("text", 0xffffff, 0xffffff)
    label_size = 5.0 * scale
    for name, x1, y1, x2, y2 in items["macro"]:
        lines = macro_label(name)
        y = y2 - 0.08 * (y2 - y1)
        for index, line in enumerate(lines):
            size = label_size * (1.6 if index == 0 and len(lines) > 1 else 1.0)
            size = min(size, 0.85 * (x2 - x1) / (CHAR_WIDTH * len(line)))
            y -= 1.4 * size
            drawing.text(text_shapes, line, (x1 + x2) / 2, y, size, db.HAlign.HAlignCenter)

    # title over the die, one line as wide as the die at most
    title = (f"{design} ({database}): {cells:,} standard cells, utilisation {utilisation:.2f}%, "
             f"{len(items['macro'])} macros")
    title_size = min(9.0 * scale, die_width / (CHAR_WIDTH * len(title)))
    drawing.text(text_shapes, title, die_x1, die_y2 + 0.9 * title_size, title_size)

    # legend under the die in columns: units, outlines, tree; a swatch, then its text
    unit_entries = [("box", unit_shapes[unit], f"{'top level' if unit == 'top' else unit}  {unit_counts[unit]:,}")
                    for unit in unit_names]
    half = (len(unit_entries) + 1) // 2
    outline_entries = [("box", macro_shapes, f"macro  {len(items['macro'])}"),
                       ("frame", drawing.layer("die key", 0x000000, 0xffffff, 1, 2), "die"),
                       ("frame", drawing.layer("core key", 0x808080, 0xffffff, 1, 1), "core")]
    if items["region"]:
        outline_entries.append(("frame", region_shapes,
                                "fence " + ", ".join(sorted({name for name, *_ in items["region"]}))))
    tree_entries = []
    for kind, label, _, _, size, _ in TREE_KINDS:
        if not tree_counts[kind] and not net_counts[kind]:
            continue
        cells_text = f"{tree_counts[kind]:,} cells, " if size else ""
        nets_text = f"{net_counts[kind]:,} net{'' if net_counts[kind] == 1 else 's'}"
        tree_entries.append(("tree", kind, f"{label}: {cells_text}{nets_text}"))
    columns = [column for column in (unit_entries[:half], unit_entries[half:], outline_entries, tree_entries) if column]
    rows = max(len(column) for column in columns)
    # a column is its swatch, a gap, its longest text and a gap before the
    # next, in text sizes; the text shrinks below 5 um until the columns fit
    # the die's width
    column_gap = 2.5
    column_widths = [2.0 + 0.6 + CHAR_WIDTH * max(len(label) for _, _, label in column) + column_gap
                     for column in columns]
    legend_size = min(5.0 * scale, die_width / (sum(column_widths) - column_gap))
    row = 1.9 * legend_size
    swatch = 2.0 * legend_size
    legend_top = die_y1 - 0.8 * legend_size
    x = die_x1
    for column, column_width in zip(columns, column_widths):
        for line, (style, target, label) in enumerate(column):
            y = legend_top - (line + 1) * row
            if style == "tree":
                middle = y + legend_size / 2
                points = [db.DPoint(x, middle), db.DPoint(x + swatch, middle)]
                halo_shapes.insert(db.DPath(points, width_of[target] + 2 * halo))
                line_shapes[target].insert(db.DPath(points, width_of[target]))
                half_mark = mark_size[target] / 2
                if half_mark:
                    mark_shapes[target].insert(db.DBox(x + swatch / 2 - half_mark, middle - half_mark,
                                                       x + swatch / 2 + half_mark, middle + half_mark))
            else:
                target.insert(db.DBox(x, y, x + swatch, y + legend_size))
            drawing.text(text_shapes, label, x + swatch + 0.6 * legend_size, y, legend_size)
        x += column_width * legend_size
    notes = [f"Clock nets above the leaves: {', '.join(how)}.",
             f"Leaf nets, and {physical:,} tap, fill and decap cells, not drawn."]
    note_y = legend_top - rows * row
    for note in notes:
        note_y -= row
        drawing.text(text_shapes, note, die_x1, note_y, legend_size)

    margin = 6.0 * scale
    box = db.DBox(die_x1 - margin, note_y - margin, die_x2 + margin, die_y2 + 2.6 * title_size)
    height = drawing.save(png_path, box)
    print(f"{png_path}: {IMAGE_WIDTH} x {height} px; {design}, {cells} cells, {len(items['macro'])} macros, "
          f"{len(items['tree'])} tree cells, {len(items['clocknet'])} clock nets ({routed_nets} routed)")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
