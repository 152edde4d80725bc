"""Draws a routing-usage map of a routed DEF as a PNG and writes a text summary.

Usage: python3 flow/congestion_map.py DEF TECH_LEF PNG SUMMARY [MACRO_LEF]

Each tile of TILE_UM on a side gets, for each of M2 to M7, the routed wire
length in it divided by its track length: tile width times the tracks across
the tile (tile height over the layer's pitch) for a horizontal layer, and the
transpose for a vertical one.  The PNG colours each tile by the highest usage
over M2 to M7, white at 0 through yellow to red at 100% and above, with the
macros and the die outlined in black, north up.  Special nets (the power grid)
are left out.  MACRO_LEF gives the size of the macro; without it the kit's
LEF under FLOW_HOME is read.
"""
import os
import re
import struct
import sys
import time
import zlib

import numpy as np

MACRO = "fakeram7_256x256"
MAP_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# five standard-cell rows of 2.16 um
TILE_UM = 10.8
IMAGE_WIDTH = 900
HIGH_USAGE = 0.8
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class InputError(Exception):
    pass


def tokens_of_lef(path):
    with open(path) as lef:
        text = lef.read()
    # quoted property strings run over lines and hold ';' and keywords, so they stay whole
    matches = re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;"]+', text)
    return [token for token in matches if not token.startswith("#")]


def read_tech_lef(path):
    """Routing layers with direction and pitch (um), and the metal layers of each via."""
    tokens = tokens_of_lef(path)
    layers = {}
    layer_types = {}
    vias = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        # a layer definition opens with its TYPE; a via's or a rule's LAYER does not
        if token == "LAYER" and index + 2 < len(tokens) and tokens[index + 2] == "TYPE":
            name = tokens[index + 1]
            index += 2
            statement = []
            fields = {}
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == ";":
                    if statement:
                        fields.setdefault(statement[0], statement[1:])
                    statement = []
                else:
                    statement.append(tokens[index])
                index += 1
            layer_types[name] = fields.get("TYPE", [""])[0]
            if layer_types[name] == "ROUTING":
                if "DIRECTION" not in fields or "PITCH" not in fields:
                    raise InputError(f"{path}: routing layer {name} has no DIRECTION or PITCH")
                direction = fields["DIRECTION"][0]
                pitches = [float(value) for value in fields["PITCH"]]
                # a pair is the x pitch then the y pitch; horizontal tracks step in y
                pitch = pitches[-1] if direction == "HORIZONTAL" else pitches[0]
                layers[name] = (direction, pitch)
            index += 2
            continue
        if token == "VIA" and index + 1 < len(tokens):
            name = tokens[index + 1]
            index += 2
            metals = []
            while index < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                if tokens[index] == "LAYER":
                    metals.append(tokens[index + 1])
                index += 1
            vias[name] = [layer for layer in metals if layer_types.get(layer) == "ROUTING"]
            index += 2
            continue
        index += 1
    if not layers:
        raise InputError(f"{path}: no routing layer found")
    return layers, vias


def read_macro_size(path):
    tokens = tokens_of_lef(path)
    for index, token in enumerate(tokens):
        if token == "MACRO" and tokens[index + 1] == MACRO:
            for inner in range(index, len(tokens)):
                if tokens[inner] == "SIZE":
                    return float(tokens[inner + 1]), float(tokens[inner + 3])
                if tokens[inner] == "END" and tokens[inner + 1] == MACRO:
                    break
    raise InputError(f"{path}: no SIZE for MACRO {MACRO}")


class Wires:
    """Straight wire pieces in DEF units and the counts of what was skipped."""

    def __init__(self):
        self.pieces = []
        self.nets = 0
        self.routed_nets = 0
        self.statements = 0
        self.vias = 0
        self.rects = 0
        self.widths = 0
        self.virtuals = 0
        self.zero_length = 0


def parse_net(tokens, wires, vias, layers, line_number):
    """Adds the routed wires of one net statement; tokens run from the opening "-" to before the closing ";"."""
    name = tokens[1]
    wires.nets += 1
    index = 2
    count = len(tokens)
    routed = False
    depth = 0

    def fail(reason):
        raise InputError(f"net {name} ending on line {line_number}: {reason}")

    while index < count:
        token = tokens[index]
        if token == "+" and index + 1 < count and tokens[index + 1] in ROUTE_STARTS | {"SHIELD"}:
            index += 3 if tokens[index + 1] == "SHIELD" else 2
            routed = True
            # one wiring statement after another, each opening with a layer
            while True:
                if index >= count:
                    fail("wiring statement without a layer")
                layer = tokens[index]
                if layer not in layers:
                    fail(f"layer {layer} is not a routing layer of the LEF")
                index += 1
                wires.statements += 1
                if index < count and tokens[index].isdigit():
                    wires.widths += 1
                    index += 1
                if index < count and tokens[index] == "TAPER":
                    index += 1
                elif index < count and tokens[index] == "TAPERRULE":
                    index += 2
                if index < count and tokens[index] == "STYLE":
                    index += 2
                last = None
                virtual = False
                while index < count and tokens[index] not in ("NEW", "+"):
                    token = tokens[index]
                    if token == "(":
                        close = index + 1
                        while close < count and tokens[close] != ")":
                            close += 1
                        values = tokens[index + 1:close]
                        if close >= count or len(values) not in (2, 3):
                            fail(f"point {' '.join(tokens[index:close + 1])} not understood")
                        index = close + 1
                        try:
                            x = int(values[0]) if values[0] != "*" else last[0]
                            y = int(values[1]) if values[1] != "*" else last[1]
                        except (ValueError, TypeError):
                            fail(f"point ( {' '.join(values)} ) not understood")
                        if last is not None and not virtual:
                            if x != last[0] and y != last[1]:
                                fail(f"wire {last} to {(x, y)} is not rectilinear")
                            if (x, y) == last:
                                wires.zero_length += 1
                            else:
                                wires.pieces.append((layer, last[0], last[1], x, y))
                        virtual = False
                        last = (x, y)
                    elif token == "MASK":
                        index += 2
                    elif token == "VIRTUAL":
                        wires.virtuals += 1
                        virtual = True
                        index += 1
                    elif token == "RECT":
                        if index + 1 < count and tokens[index + 1] == "(":
                            # a patch of metal, not a wire on a track
                            close = index + 2
                            while close < count and tokens[close] != ")":
                                close += 1
                            if close - index - 2 != 4:
                                fail("RECT patch not understood")
                            wires.rects += 1
                            index = close + 1
                        else:
                            fail("RECT without its box")
                    elif last is not None:
                        if token not in vias:
                            fail(f"token {token} is neither a point nor a known via")
                        wires.vias += 1
                        index += 1
                        if index < count and tokens[index] in ORIENTS:
                            index += 1
                        # wiring after a via goes on in the via's other metal
                        # layer; stacked vias at one point follow each other
                        # with no point between them (VIA12 VIA23)
                        others = [metal for metal in vias[token] if metal != layer]
                        if len(others) != 1:
                            fail(f"via {token} does not name the layer after it")
                        layer = others[0]
                    else:
                        fail(f"token {token} before the first point")
                if last is None:
                    fail(f"wiring statement on {layer} without a point")
                if index < count and tokens[index] == "NEW":
                    index += 1
                    continue
                break
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth == 0 and token in ROUTE_STARTS:
            # wiring of a SUBNET or without its '+' is not read
            fail(f"{token} wiring not understood")
        index += 1
    if routed:
        wires.routed_nets += 1


def read_def(path, layers, vias):
    units = None
    die = None
    macros = []
    wires = Wires()
    section = None
    seen = set()
    statement = []
    with open(path) as def_file:
        for line_number, line in enumerate(def_file, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise InputError(f"{path}:{line_number}: DIEAREA is not a rectangle")
                    die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                           max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS"):
                    section = words[0]
                    seen.add(section)
                    statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise InputError(f"{path}:{line_number}: {section} ends inside a statement")
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-":
                raise InputError(f"{path}:{line_number}: {section} statement does not open with '-'")
            if section == "COMPONENTS" and statement[2] == MACRO:
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        macros.append((statement[1], int(statement[index + 2]),
                                       int(statement[index + 3]), statement[index + 5]))
                        break
                else:
                    raise InputError(f"{path}:{line_number}: macro {statement[1]} is not placed")
            elif section == "VIAS":
                metals = []
                for index, word in enumerate(statement):
                    if word in ("RECT", "POLYGON") and statement[index - 1] == "+":
                        metals.append(statement[index + 1])
                    elif word == "LAYERS" and statement[index - 1] == "+":
                        metals.extend((statement[index + 1], statement[index + 3]))
                vias[statement[1]] = [layer for layer in dict.fromkeys(metals) if layer in layers]
            elif section == "NETS":
                parse_net(statement[:-1], wires, vias, layers, line_number)
            statement = []
    if section is not None:
        raise InputError(f"{path}: section {section} has no END {section}")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise InputError(f"{path}: no {needed} section")
    if not wires.pieces:
        raise InputError(f"{path}: the NETS section has no routed wire")
    return units, die, macros, wires


def tile_usage(wires, layers, units, die, tile):
    """Wire length per tile and layer (DEF units) and track length per tile and layer."""
    x_low, y_low, x_high, y_high = die
    columns = int(np.ceil((x_high - x_low) / tile))
    rows = int(np.ceil((y_high - y_low) / tile))
    names = sorted({piece[0] for piece in wires.pieces})
    layer_index = {name: number for number, name in enumerate(names)}
    codes = np.array([layer_index[piece[0]] for piece in wires.pieces], dtype=np.int64)
    ends = np.array([piece[1:] for piece in wires.pieces], dtype=np.float64)
    outside = ((ends[:, 0::2] < x_low) | (ends[:, 0::2] > x_high)
               | (ends[:, 1::2] < y_low) | (ends[:, 1::2] > y_high)).any(axis=1)
    if outside.any():
        layer, *points = wires.pieces[int(np.argmax(outside))]
        raise InputError(f"{int(outside.sum())} wires run outside the die, the first on {layer} at {points}")
    ends[:, 0::2] -= x_low
    ends[:, 1::2] -= y_low
    lengths = np.zeros((len(names), rows, columns))
    horizontal = ends[:, 1] == ends[:, 3]
    for along_x in (True, False):
        chosen = horizontal if along_x else ~horizontal
        if along_x:
            start, end, across = ends[chosen, 0], ends[chosen, 2], ends[chosen, 1]
            span, other_span = columns, rows
        else:
            start, end, across = ends[chosen, 1], ends[chosen, 3], ends[chosen, 0]
            span, other_span = rows, columns
        low = np.minimum(start, end)
        high = np.maximum(start, end)
        layer_codes = codes[chosen]
        # a wire on a tile border counts in the tile above it or right of it
        lane = np.minimum((across // tile).astype(np.int64), other_span - 1)
        first = np.minimum((low // tile).astype(np.int64), span - 1)
        last = np.minimum((high // tile).astype(np.int64), span - 1)
        pieces = last - first + 1
        owner = np.repeat(np.arange(len(low)), pieces)
        step = np.arange(pieces.sum()) - np.repeat(np.cumsum(pieces) - pieces, pieces)
        cell = first[owner] + step
        covered = np.minimum(high[owner], (cell + 1) * tile) - np.maximum(low[owner], cell * tile)
        if along_x:
            flat = (layer_codes[owner] * rows + lane[owner]) * columns + cell
        else:
            flat = (layer_codes[owner] * rows + cell) * columns + lane[owner]
        lengths += np.bincount(flat, weights=covered, minlength=lengths.size).reshape(lengths.shape)
    widths = np.minimum(tile, (x_high - x_low) - np.arange(columns) * tile)
    heights = np.minimum(tile, (y_high - y_low) - np.arange(rows) * tile)
    capacity = {}
    for name in names:
        direction, pitch = layers[name]
        pitch_units = pitch * units
        if direction == "HORIZONTAL":
            capacity[name] = np.outer(heights / pitch_units, widths)
        else:
            capacity[name] = np.outer(heights, widths / pitch_units)
    return {name: lengths[layer_index[name]] for name in names}, capacity, rows, columns


def colour(usage):
    """White at 0, yellow at 50%, red at 100% and above."""
    level = np.clip(usage, 0.0, 1.0)
    red = np.full(level.shape, 255.0)
    green = np.where(level < 0.5, 255.0, 255.0 * (1.0 - level) / 0.5)
    blue = np.where(level < 0.5, 255.0 * (0.5 - level) / 0.5, 0.0)
    return np.stack([red, green, blue], axis=-1).round().astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, worst, die, tile, boxes):
    rows, columns = worst.shape
    x_low, y_low, x_high, y_high = die
    block = max(1, round(IMAGE_WIDTH / ((x_high - x_low) / tile)))
    scale = block / tile
    width = int(np.ceil((x_high - x_low) * scale))
    height = int(np.ceil((y_high - y_low) * scale))
    tiles = colour(worst)
    # image rows run south from the top, tile rows north from the bottom
    pixels = np.repeat(np.repeat(tiles[::-1], block, axis=0), block, axis=1)
    pixels = pixels[rows * block - height:, :width].copy()
    line = 2
    for left, bottom, right, top in boxes + [die]:
        column_low = int(round((left - x_low) * scale))
        column_high = min(width, int(round((right - x_low) * scale)))
        row_low = max(0, height - int(round((top - y_low) * scale)))
        row_high = min(height, height - int(round((bottom - y_low) * scale)))
        pixels[row_low:row_low + line, column_low:column_high] = 0
        pixels[row_high - line:row_high, column_low:column_high] = 0
        pixels[row_low:row_high, column_low:column_low + line] = 0
        pixels[row_low:row_high, column_high - line:column_high] = 0
    write_png(path, pixels)
    return width, height


def main(arguments):
    started = time.time()
    if len(arguments) not in (4, 5):
        raise InputError(__doc__.strip())
    def_path, lef_path, png_path, summary_path = arguments[:4]
    if len(arguments) == 5:
        macro_lef = arguments[4]
    elif os.environ.get("FLOW_HOME"):
        macro_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", MACRO + ".lef")
    else:
        raise InputError("FLOW_HOME is not set and no macro LEF is given")
    for path in (def_path, lef_path, macro_lef):
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")
    layers, vias = read_tech_lef(lef_path)
    for name in MAP_LAYERS:
        if name not in layers:
            raise InputError(f"{lef_path}: no routing layer {name}")
    macro_width, macro_height = read_macro_size(macro_lef)
    units, die, macros, wires = read_def(def_path, layers, vias)
    tile = TILE_UM * units
    lengths, capacity, rows, columns = tile_usage(wires, layers, units, die, tile)

    boxes = []
    for _, x, y, orient in macros:
        across, up = macro_width * units, macro_height * units
        if orient in ("E", "W", "FE", "FW"):
            across, up = up, across
        boxes.append((x, y, x + across, y + up))

    usage = {}
    for name in MAP_LAYERS:
        usage[name] = lengths[name] / capacity[name] if name in lengths else np.zeros((rows, columns))
    worst = np.max(np.stack([usage[name] for name in MAP_LAYERS]), axis=0)
    width, height = draw_map(png_path, worst, die, tile, boxes)

    def place(grid):
        if grid.max() <= 0:
            return "none"
        row, column = np.unravel_index(np.argmax(grid), grid.shape)
        x = (die[0] + column * tile) / units
        y = (die[1] + row * tile) / units
        return f"({x:.1f}, {y:.1f}) to ({x + TILE_UM:.1f}, {y + TILE_UM:.1f})"

    lines = [
        f"routing usage of {def_path}",
        f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um; "
        f"{columns} x {rows} = {rows * columns} tiles of {TILE_UM} um; {len(macros)} {MACRO} macros",
        "usage: wire length in a tile over its track length (tile length x tile width / pitch)",
        "",
        f"{'layer':<6}{'dir':<5}{'pitch um':>9}{'wire um':>12}{'mean %':>8}{'p95 %':>8}{'max %':>8}"
        f"{'>80%':>7}{'>100%':>7}  highest tile (um)",
    ]
    for name in MAP_LAYERS + ["max"]:
        grid = usage[name] if name != "max" else worst
        if name == "max":
            direction, pitch, total = "", "", sum(lengths.get(layer, np.zeros(1)).sum() for layer in MAP_LAYERS)
        else:
            direction, pitch = layers[name][0][0], f"{layers[name][1]:.3f}"
            total = lengths[name].sum() if name in lengths else 0.0
        lines.append(
            f"{name if name != 'max' else 'M2-M7':<6}{direction:<5}{pitch:>9}{total / units:>12.0f}"
            f"{100 * grid.mean():>8.1f}{100 * np.percentile(grid, 95):>8.1f}{100 * grid.max():>8.1f}"
            f"{int((grid > HIGH_USAGE).sum()):>7}{int((grid > 1.0).sum()):>7}  {place(grid)}")
    others = sorted(name for name in lengths if name not in MAP_LAYERS)
    lines += [
        "",
        "M2-M7 row: the highest usage over the six layers in each tile, as drawn in the map",
        "wire on other layers: " + (", ".join(f"{name} {lengths[name].sum() / units:.0f} um" for name in others)
                                    if others else "none"),
        f"nets {wires.nets}, routed {wires.routed_nets}; wiring statements {wires.statements}; "
        f"straight wires {len(wires.pieces)}",
        f"skipped: vias {wires.vias}, RECT patches {wires.rects}, zero-length wires {wires.zero_length}, "
        f"virtual points {wires.virtuals}; widths given and ignored {wires.widths}",
        "special nets (the power grid) are left out",
        f"map {width} x {height} pixels in {png_path}: white 0 %, yellow 50 %, red 100 % and above",
        f"run time {time.time() - started:.1f} s",
    ]
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"congestion_map: {error}", file=sys.stderr)
        sys.exit(1)
