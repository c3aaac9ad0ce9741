#!/usr/bin/env python3
import argparse
import re
import sys

MAX_CHANNEL = 10.0
CLOCK_REACH = 20.0
GRID_TOLERANCE = 0.05  # tiles snap to the tracks, a few nm apart
END_SHARE = 0.15  # the end of an edge is its outer 15%
MIN_PIN_STEP = 0.048  # one M4 or M5 track
MAX_STRIP_UTILIZATION = 0.70  # over the whole strip, row halo included
SIGNAL_LAYERS = ("M2", "M7")
FILL_PREFIXES = ("FILLER", "DECAP")  # fill of a routed layout, not logic
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    components = []
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components.append((name, master, None, None, None))

    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer and place:
            pins[name.group(1)] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)
        else:
            pins[name.group(1)] = (None, None, None)

    wires = []
    for entry in section("NETS").split(";"):
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPERRULE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", entry):
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append((layer, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    return die, components, pins, wires


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def grid_axis(values):
    """The distinct positions of tiles along one axis, and whether they are four at one pitch."""
    distinct = []
    for value in sorted(values):
        if not distinct or value - distinct[-1] > GRID_TOLERANCE:
            distinct.append(value)
    steps = [b - a for a, b in zip(distinct, distinct[1:])]
    regular = len(distinct) == 4 and max(steps) - min(steps) <= GRID_TOLERANCE
    return distinct, regular


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="tile and cell LEFs")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--tile", default="mxu_tile")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components, pins, wires = read_def(args.def_file)
    die_x0, die_y0, die_x1, die_y1 = die
    die_height = die_y1 - die_y0
    die_width = die_x1 - die_x0
    failures = []
    notes = []

    def fail(message):
        failures.append(message)

    # TILES
    tile_width, tile_height = sizes[args.tile]
    tiles = [c for c in components if c[1] == args.tile]
    if len(tiles) != 16 or any(t[2] is None for t in tiles):
        fail("tiles: %d placed of 16" % sum(t[2] is not None for t in tiles))
        report(failures, notes)
        return 1
    orientations = {t[4] for t in tiles}
    if len(orientations) != 1:
        fail("tiles: orientations %s, not one" % sorted(orientations))
    columns, columns_regular = grid_axis(t[2] for t in tiles)
    rows, rows_regular = grid_axis(t[3] for t in tiles)
    if not (columns_regular and rows_regular):
        fail("tiles: not a regular 4x4 grid (columns at %s, rows at %s um)"
             % (" ".join("%.3f" % x for x in columns), " ".join("%.3f" % y for y in rows)))
    if len(columns) != 4 or len(rows) != 4:
        report(failures, notes)
        return 1
    for x in columns:
        for y in rows:
            if not any(abs(t[2] - x) < GRID_TOLERANCE and abs(t[3] - y) < GRID_TOLERANCE for t in tiles):
                fail("tiles: no tile at (%.3f, %.3f)" % (x, y))

    # CHANNELS
    vertical = [b - a - tile_width for a, b in zip(columns, columns[1:])]
    horizontal = [b - a - tile_height for a, b in zip(rows, rows[1:])]
    for width in vertical + horizontal:
        if width <= 0 or width > MAX_CHANNEL:
            fail("channels: width %.3f um, allowed 0 to %.1f" % (width, MAX_CHANNEL))
    notes.append("channels: %s um between columns, %s um between rows"
                 % (" ".join("%.3f" % w for w in vertical), " ".join("%.3f" % w for w in horizontal)))

    # Tile row 0 is the north row.
    row_span = {3 - i: (y, y + tile_height) for i, y in enumerate(rows)}
    column_span = {i: (x, x + tile_width) for i, x in enumerate(columns)}

    # PINS
    def side(name):
        layer, x, y = pins[name]
        if x is None:
            return None
        edges = {"west": abs(x - die_x0), "east": abs(x - die_x1), "south": abs(y - die_y0), "north": abs(y - die_y1)}
        edge = min(edges, key=edges.get)
        return edge if edges[edge] < 1.0 else None

    def expect(names, edge, test=None, what=""):
        for name in names:
            if name not in pins:
                fail("pins: %s is missing" % name)
                continue
            found = side(name)
            if found != edge:
                fail("pins: %s is on %s, wanted %s" % (name, found or "no edge", edge))
            elif test and not test(pins[name][1], pins[name][2]):
                fail("pins: %s is not %s" % (name, what))

    def bus(name):
        return sorted((n for n in pins if re.fullmatch(re.escape(name) + r"\[\d+\]", n)), key=lambda n: int(n.split("[")[1][:-1]))

    def bit(name):
        return int(name.split("[")[1][:-1])

    for name in bus("a_data"):
        low, high = row_span[bit(name) // 128]
        expect([name], "west", lambda x, y: low <= y <= high, "beside tile row %d" % (bit(name) // 128))
    for name in bus("b_data"):
        low, high = column_span[bit(name) // 128]
        expect([name], "north", lambda x, y: low <= x <= high, "above tile column %d" % (bit(name) // 128))

    north_end = lambda x, y: y >= die_y1 - END_SHARE * die_height
    west_end = lambda x, y: x <= die_x0 + END_SHARE * die_width
    expect(["a_valid", "a_ready"], "west", north_end, "at the north end")
    expect(["b_valid", "b_ready"], "north", west_end, "at the west end")
    expect(["res_credit"], "east", north_end, "at the north end")

    results = ["res_valid"] + bus("res_data")
    middle = (die_y0 + die_y1) / 2
    expect(results, "east", lambda x, y: abs(y - middle) <= die_height / 6, "at the middle")

    south = ["rst_n", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_out_valid", "scan_en"]
    south += bus("ring_in_data") + bus("ring_out_data") + bus("ring_node_id") + bus("scan_in") + bus("scan_out")
    expect(south, "south")
    near_corner = lambda x, y: ((x - die_x1) ** 2 + (y - die_y0) ** 2) ** 0.5 <= CLOCK_REACH
    expect(["clk"], "south", near_corner, "within %.0f um of the southeast corner" % CLOCK_REACH)

    # Two pins on one edge share no track.
    by_edge = {}
    for name, (layer, x, y) in pins.items():
        edge = side(name)
        if edge:
            by_edge.setdefault((edge, layer), []).append((y if edge in ("west", "east") else x, name))
    for (edge, layer), places in by_edge.items():
        places.sort()
        for (a, first), (b, second) in zip(places, places[1:]):
            if b - a < MIN_PIN_STEP:
                fail("pins: %s and %s are %.3f um apart on the %s edge" % (first, second, b - a, edge))

    # ROUTING LAYERS
    config = read_config(args.config)
    low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    if (low, high) != SIGNAL_LAYERS:
        fail("layers: the flow routes %s to %s, wanted %s to %s" % (low, high, *SIGNAL_LAYERS))
    over_tiles = 0
    for layer, x0, y0, x1, y1 in wires:
        if layer not in LAYER_ORDER:
            continue
        if not LAYER_ORDER.index(SIGNAL_LAYERS[0]) <= LAYER_ORDER.index(layer) <= LAYER_ORDER.index(SIGNAL_LAYERS[1]):
            fail("layers: a signal wire on %s at (%.3f, %.3f)" % (layer, x0, y0))
        elif layer != "M7":
            # A wire below M7 may reach a tile pin at the edge, but no part
            # of it may cross the tile's inside, even with both ends outside.
            for tx, ty in ((t[2], t[3]) for t in tiles):
                left, right = tx + 0.5, tx + tile_width - 0.5
                bottom, top = ty + 0.5, ty + tile_height - 0.5
                if min(x0, x1) < right and max(x0, x1) > left and min(y0, y1) < top and max(y0, y1) > bottom:
                    over_tiles += 1
                    break
    if over_tiles:
        fail("layers: %d signal wires below M7 cross tiles" % over_tiles)
    if not wires:
        notes.append("layers: no routing in this DEF, only the flow's settings are checked")

    # STRIPS
    array = (columns[0], rows[0], columns[-1] + tile_width, rows[-1] + tile_height)
    core = (die_x0, die_y0, die_x1, die_y1)
    strips = {
        "west": (core[0], array[1], array[0], array[3]),
        "east": (array[2], array[1], core[2], array[3]),
        "north": (array[0], array[3], array[2], core[3]),
        "south": (array[0], core[1], array[2], array[1]),
        "northwest": (core[0], array[3], array[0], core[3]),
    }
    placed = [c for c in components if c[1] != args.tile and c[2] is not None and not c[1].startswith(FILL_PREFIXES)]
    if not placed:
        notes.append("strips: no placed cells yet")
    for strip, (x0, y0, x1, y1) in strips.items():
        area = (x1 - x0) * (y1 - y0)
        used = 0.0
        for name, master, x, y, orient in placed:
            width, height = sizes.get(master, (0.0, 0.0))
            if x0 <= x + width / 2 < x1 and y0 <= y + height / 2 < y1:
                used += width * height
        share = used / area if area > 0 else 0.0
        notes.append("strips: %s %.1f x %.1f um, %.0f um2 of cells, %.0f%%" % (strip, x1 - x0, y1 - y0, used, 100 * share))
        if share > MAX_STRIP_UTILIZATION:
            fail("strips: %s is %.0f%% full, above %.0f%%" % (strip, 100 * share, 100 * MAX_STRIP_UTILIZATION))

    inside = lambda x, y, box: box[0] <= x < box[2] and box[1] <= y < box[3]
    channels = [(columns[i] + tile_width, array[1], columns[i + 1], array[3]) for i in range(3)]
    channels += [(array[0], rows[i] + tile_height, array[2], rows[i + 1]) for i in range(3)]
    in_channels = 0
    for name, master, x, y, orient in placed:
        width, height = sizes.get(master, (0.0, 0.0))
        if not master.startswith("TAPCELL") and any(inside(x + width / 2, y + height / 2, box) for box in channels):
            in_channels += 1
    notes.append("channels: %d cells placed in them" % in_channels)

    unknown = {c[1] for c in placed if c[1] not in sizes}
    if unknown:
        fail("cells: no LEF size for %s" % " ".join(sorted(unknown)[:5]))

    report(failures, notes)
    return 1 if failures else 0


def report(failures, notes):
    for note in notes:
        print("note: " + note)
    for failure in failures[:50]:
        print("FAIL " + failure)
    if len(failures) > 50:
        print("FAIL and %d more" % (len(failures) - 50))
    print("top floorplan: %s" % ("FAIL" if failures else "PASS"))


if __name__ == "__main__":
    sys.exit(main())
