#!/usr/bin/env python3
# ============================================================================
# ir_report.py: static drop per rail, tap currents and drop maps
# ============================================================================

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_sum import SUM_AT_CELLS, SUM_AT_CLOCK, TOP_AT_PINS, Unreadable, clock_cells, plain, read_table  # noqa: E402

# Shares at the simulated virus power, in percent of the supply
PART_OWN = 0.6
TOP_OWN = 0.8

SCALE = 1.25
TAP_TOLERANCE = 0.03


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_power(run):
    path = run / "report.json"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        power = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no power figure ({error})")
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status")
        if status not in ("pass", "fail"):
            raise Unreadable(f"{path}: the {name} check did not run to its end (status {status})")
    if power <= 0:
        raise Unreadable(f"{path}: power of {power} mW")
    return power


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:1] != ["instance"]:
        raise Unreadable(f"{path}: no instance column")
    return {plain(row[0]) for row in rows[1:] if row}


def column(header, words, path):
    found = [index for index, name in enumerate(header) if all(word in name for word in words)]
    if len(found) != 1:
        raise Unreadable(f"{path}: no single '{' '.join(words)}' column in '{','.join(header)}'")
    return found[0]


def read_drops(path, supply, instances):
    """Worst drop of every instance in percent, with the point where it is
    seen. A ground rail rises instead of dropping."""
    header, rows = read_table(path)
    name_at = column(header, ("inst",), path)
    x_at = column(header, ("x", "loc"), path)
    y_at = column(header, ("y", "loc"), path)
    volt_at = column(header, ("volt",), path)

    points = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            name = plain(row[name_at])
            values = float(row[volt_at]), float(row[x_at]), float(row[y_at])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot read '{','.join(row)}'")
        if not name:
            raise Unreadable(f"{path}:{number}: no instance")
        points.setdefault(name, []).append(values)

    missing = sorted(instances - set(points))
    if missing:
        raise Unreadable(f"{path}: {len(missing)} instances of the power table are missing, "
                         f"such as {', '.join(missing[:3])}")

    highest = max(value for series in points.values() for value, _, _ in series)
    ground = highest < supply / 2
    if not ground and (highest > supply * 1.0001 or highest < supply * 0.95):
        raise Unreadable(f"{path}: voltages up to {highest:.4f} V do not fit a supply of {supply} V")
    drops = {}
    for name, series in points.items():
        value, x, y = max(series) if ground else min(series)
        drop = value if ground else supply - value
        drops[name] = (100 * drop / supply, x, y)
    return drops


def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    text = path.read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "text": text, "scale": scale, "path": path}
    return layout


def placed_blocks(layout, block):
    """Origin and orientation of every instance of the hardened block."""
    found = {}
    statement = re.compile(rf"-\s+(\S+)\s+{re.escape(block)}\s+([^;]*);")
    place = re.compile(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for match in statement.finditer(def_section(layout["text"], "COMPONENTS", layout["path"])):
        where = place.search(match.group(2))
        if not where:
            raise Unreadable(f"{layout['path']}: {match.group(1)} is not placed")
        x, y, orientation = where.groups()
        found[plain(match.group(1))] = (int(x) / layout["scale"], int(y) / layout["scale"], orientation)
    return found


def supply_pins(layout, net):
    """Boxes of the net's block pins as (layer, x0, y0, x1, y1) in um."""
    boxes = []
    pins = def_section(layout["text"], "PINS", layout["path"])
    for statement in pins.split(";"):
        if not re.search(rf"\+\s*NET\s+{re.escape(net)}\b", statement):
            continue
        for port in re.split(r"\+\s*PORT\b", statement):
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            where = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not shapes:
                continue
            if not where:
                raise Unreadable(f"{layout['path']}: a pin of {net} is not placed")
            x, y, orientation = int(where.group(1)), int(where.group(2)), where.group(3)
            for layer, *corners in shapes:
                a = turn(int(corners[0]), int(corners[1]), orientation, layout["path"])
                b = turn(int(corners[2]), int(corners[3]), orientation, layout["path"])
                boxes.append((layer, *[value / layout["scale"] for value in
                                       (x + min(a[0], b[0]), y + min(a[1], b[1]),
                                        x + max(a[0], b[0]), y + max(a[1], b[1]))]))
    return boxes


def turn(x, y, orientation, path):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise Unreadable(f"{path}: orientation {orientation}")
    return turns[orientation]


def read_branches(run, net):
    path = run / "ir" / f"{net}.current.csv"
    log = run / "ir" / f"{net}.log"
    if not path.is_file() or not log.is_file():
        raise Unreadable(f"missing {path} or {log}")
    counted = re.search(r"Number of resistors\s*:\s*(\d+)", log.read_text())
    if not counted:
        raise Unreadable(f"{log}: no resistor count")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    branches = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            branches.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot read '{','.join(row)}'")
    if len(branches) != int(counted.group(1)):
        raise Unreadable(f"{path} holds {len(branches)} branches, its log counts {counted.group(1)}")
    return branches


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

class Figure:
    def __init__(self, title, rail, percent, where, limit):
        self.title, self.rail, self.percent, self.where, self.limit = title, rail, percent, where, limit

    def passed(self):
        return self.percent * SCALE <= self.limit * SCALE


def located(name, x, y):
    return f"{name} ({x:.2f}, {y:.2f})"


def place_in_top(origin, size, x, y):
    ox, oy, orientation = origin
    width, height = size
    if orientation == "N":
        return ox + x, oy + y
    if orientation == "FS":
        return ox + x, oy + height - y
    if orientation == "S":
        return ox + width - x, oy + height - y
    if orientation == "FN":
        return ox + width - x, oy + y
    raise Unreadable(f"partition placed as {orientation}")


# Ties go to a cell other than a filler
def rank(name, value):
    return value, not name.rsplit("/", 1)[-1].startswith("FILLER")


def worst(items):
    return max(items, key=lambda item: rank(item[0], item[1][0]))


def rail_figures(rail, top, part, blocks, size, top_clock, part_clock):
    missing = [name for name in blocks if name not in top]
    if missing:
        raise Unreadable(f"{rail}: the top run has no pin of {', '.join(missing)}")
    own = {name: value for name, value in top.items() if name not in blocks}
    pins = {name: top[name] for name in sorted(blocks)}

    part_name, part_worst = worst(part.items())
    top_name, top_worst = worst(own.items())
    pin_name, pin_worst = worst(pins.items())
    figures = [
        Figure("partition at its own pins", rail, part_worst[0],
               located(part_name, *part_worst[1:]) + " in the partition", PART_OWN),
        Figure("top's own cells", rail, top_worst[0], located(top_name, *top_worst[1:]), TOP_OWN),
        Figure("top at the partition pins", rail, pin_worst[0], located(pin_name, *pin_worst[1:]), TOP_AT_PINS),
    ]

    # Every partition sees its own pin drop on top of the drop of its own run
    def summed(top_cells, part_cells):
        candidates = [(name, top[name][0], top[name][1], top[name][2]) for name in top_cells]
        inner_name, inner = worst((name, part[name]) for name in part_cells)
        for block, pin in pins.items():
            x, y = place_in_top(blocks[block], size, inner[1], inner[2])
            candidates.append((f"{block}/{inner_name}", pin[0] + inner[0], x, y))
        name, value, x, y = max(candidates, key=lambda item: rank(item[0], item[1]))
        return value, located(name, x, y)

    value, where = summed(own, part)
    figures.append(Figure("sum at any instance", rail, value, where, SUM_AT_CELLS))
    clocks_top = [name for name in top_clock if name in own]
    clocks_part = [name for name in part_clock if name in part]
    if not clocks_top or not clocks_part:
        raise Unreadable(f"{rail}: no clock-tree cell in one of the runs")
    value, where = summed(clocks_top, clocks_part)
    figures.append(Figure("sum at any clock-tree cell", rail, value, where, SUM_AT_CLOCK))

    # The solver joins the pin shapes of a partition in one node at their
    # mean point. The top's own cells south and north of a partition lie on
    # the same straps, so their worst drop shows how far the pin ends may lie
    # below that node.
    beside = {}
    for block in pins:
        x0, _ = place_in_top(blocks[block], size, 0, 0)
        x1, _ = place_in_top(blocks[block], size, *size)
        column = [(name, value) for name, value in own.items() if min(x0, x1) <= value[1] <= max(x0, x1)]
        if not column:
            raise Unreadable(f"{rail}: no cell of the top lies south or north of {block}")
        beside[block] = worst(column)
    return figures, pins, beside


def tap_currents(rail, boxes, branches):
    taps = []
    for layer, x0, y0, x1, y1 in boxes:
        def inside(node_layer, x, y):
            return node_layer == layer and x0 - 1e-4 <= x <= x1 + 1e-4 and y0 - 1e-4 <= y <= y1 + 1e-4

        # Nodes inside a tap sit at the source's voltage, so only branches
        # that leave the tap carry its current.
        current, count = 0.0, 0
        for layer0, xa, ya, layer1, xb, yb, amps in branches:
            if inside(layer0, xa, ya) != inside(layer1, xb, yb):
                current += abs(amps)
                count += 1
        if not count:
            raise Unreadable(f"{rail}: the tap at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f}) touches no branch")
        taps.append(((x0 + x1) / 2, (y0 + y1) / 2, layer, current))
    return taps


# ----------------------------------------------------------------------------
# Drop maps
# ----------------------------------------------------------------------------

GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.", "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####", "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.", "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.", "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.", "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..", ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.", ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "_": "..... ..... ..... ..... ..... ..... #####", " ": "..... ..... ..... ..... ..... ..... .....",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..", "D": "####. #...# #...# #...# #...# #...# ####.",
    "S": ".#### #.... #.... .###. ....# ....# ####.", "a": "..... ..... .###. ....# .#### #...# .####",
    "d": "....# ....# .##.# #..## #...# #...# .####", "e": "..... ..... .###. #...# ##### #.... .###.",
    "h": "#.... #.... #.##. ##..# #...# #...# #...#", "i": "..#.. ..... .##.. ..#.. ..#.. ..#.. .###.",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#", "o": "..... ..... .###. #...# #...# #...# .###.",
    "p": "..... ..... ####. #...# ####. #.... #....", "r": "..... ..... #.##. ##..# #.... #.... #....",
    "s": "..... ..... .#### #.... .###. ....# ####.", "t": ".#... .#... ###.. .#... .#... .#..# ..##.",
    "u": "..... ..... #...# #...# #...# #..## .##.#", "v": "..... ..... #...# #...# #...# .#.#. ..#..",
    "w": "..... ..... #...# #...# #.#.# #.#.# .#.#.",
}

# Colour ramp, low drop to high
RAMP = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
STEPS = 200
BACKGROUND, WHITE, BLACK = STEPS, STEPS + 1, STEPS + 2


def palette():
    colours = []
    for index in range(STEPS):
        position = index / (STEPS - 1) * (len(RAMP) - 1)
        low = min(int(position), len(RAMP) - 2)
        share = position - low
        colours.append(tuple(round(a + (b - a) * share) for a, b in zip(RAMP[low], RAMP[low + 1])))
    return colours + [(228, 228, 228), (255, 255, 255), (0, 0, 0)]


def draw_text(image, text, left, top, colour, size=2):
    for character in text:
        for row, bits in enumerate(GLYPHS[character].split()):
            for col, bit in enumerate(bits):
                if bit == "#":
                    image[top + row * size:top + (row + 1) * size,
                          left + col * size:left + (col + 1) * size] = colour
        left += 6 * size
    return left


def text_width(text, size=2):
    return len(text) * 6 * size


def box_outline(image, left, top, right, bottom, colour):
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def write_png(path, image, colours):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", bytes(value for colour in colours for value in colour)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def nice_step(span):
    for step in (0.1, 0.2, 0.25, 0.5, 1.0, 2.0, 2.5, 5.0, 10.0):
        if span / step <= 8:
            return step
    return span / 8


def draw_map(path, rail, die, points, blocks, size, taps, worst_point, supply):
    """Drop in mV at every instance of the top and of the placed partitions."""
    x0, y0, x1, y1 = die
    plot_width = 960
    pitch = (x1 - x0) / plot_width
    plot_height = int(round((y1 - y0) / pitch))
    left, top = 10, 34
    image = numpy.full((top + plot_height + 74, left + plot_width + 10), WHITE, dtype=numpy.uint8)

    # Worst drop per pixel, then close the gaps between cell rows
    grid = numpy.full((plot_height, plot_width), numpy.nan)
    xs = numpy.clip(((points[:, 0] - x0) / pitch).astype(int), 0, plot_width - 1)
    ys = numpy.clip(((y1 - points[:, 1]) / pitch).astype(int), 0, plot_height - 1)
    millivolts = points[:, 2] * supply * 10
    numpy.fmax.at(grid, (ys, xs), millivolts)
    for _ in range(2):
        grown = grid.copy()
        for dy, dx in ((0, 1), (0, -1), (1, 0), (-1, 0)):
            shifted = numpy.roll(grid, (dy, dx), axis=(0, 1))
            grown = numpy.where(numpy.isnan(grown), shifted, grown)
        grid = grown

    peak, least = float(numpy.nanmax(grid)), float(numpy.nanmin(grid))
    step = nice_step(peak - least)
    floor, ceiling = step * numpy.floor(least / step), step * numpy.ceil(peak / step)
    if ceiling <= floor:
        ceiling = floor + step
    shades = (grid - floor) / (ceiling - floor) * (STEPS - 1)
    shades = numpy.clip(numpy.nan_to_num(shades, nan=0), 0, STEPS - 1).astype(numpy.uint8)
    shades[numpy.isnan(grid)] = BACKGROUND
    image[top:top + plot_height, left:left + plot_width] = shades

    def pixel(x, y):
        return left + int((x - x0) / pitch), top + int((y1 - y) / pitch)

    # Partitions, taps and the worst instance
    for name, origin in sorted(blocks.items()):
        a = pixel(*place_in_top(origin, size, 0, 0))
        b = pixel(*place_in_top(origin, size, *size))
        box_outline(image, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]), BLACK)
        label_left, label_top = min(a[0], b[0]) + 6, min(a[1], b[1]) + 6
        image[label_top - 3:label_top + 17, label_left - 3:label_left + text_width(name) + 1] = WHITE
        draw_text(image, name, label_left, label_top, BLACK)
    for x, y, _, _ in taps:
        column_at, row_at = pixel(x, y)
        image[row_at - 3:row_at + 4, column_at - 3:column_at + 4] = BLACK
    column_at, row_at = pixel(*worst_point)
    for offset in range(-7, 8):
        image[row_at + offset, column_at - 1:column_at + 2] = WHITE
        image[row_at - 1:row_at + 2, column_at + offset] = WHITE
        image[row_at + offset, column_at] = BLACK
        image[row_at, column_at + offset] = BLACK
    box_outline(image, left - 1, top - 1, left + plot_width, top + plot_height, BLACK)

    # Title and colour scale
    draw_text(image, f"{rail} drop (mV) at the virus power, worst {peak:.2f}", left, 10, BLACK)
    bar_top = top + plot_height + 14
    bar_width = plot_width - 80
    ramp = (numpy.arange(bar_width) / (bar_width - 1) * (STEPS - 1)).astype(numpy.uint8)
    image[bar_top:bar_top + 16, left:left + bar_width] = ramp
    box_outline(image, left - 1, bar_top - 1, left + bar_width, bar_top + 16, BLACK)
    value = floor
    while value <= ceiling + 1e-9:
        at = left + int(round((value - floor) / (ceiling - floor) * (bar_width - 1)))
        image[bar_top + 16:bar_top + 22, at] = BLACK
        label = f"{value:.2f}" if step < 0.5 else f"{value:.1f}"
        draw_text(image, label, min(max(at - text_width(label) // 2, 0), image.shape[1] - text_width(label)),
                  bar_top + 26, BLACK)
        value += step
    draw_text(image, "mV", left + bar_width + 24, bar_top + 1, BLACK)
    write_png(path, image, palette())


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Static drop per rail at both levels, tap currents and drop maps.")
    parser.add_argument("--top-run", default="build/ir/hist_top", help="output folder of the top's sign-off run")
    parser.add_argument("--part-run", default="build/ir/hist_part", help="output folder of the partition's run")
    parser.add_argument("--block", default="hist_part", help="cell of the partition in the top")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the runs in volts")
    parser.add_argument("--out", default="build/ir/report", help="folder of the table fragment")
    parser.add_argument("--maps", help="folder of the drop maps (default: OUT)")
    args = parser.parse_args()

    top_run, part_run = Path(args.top_run), Path(args.part_run)
    out = Path(args.out)
    maps = Path(args.maps or args.out)
    try:
        top_power = read_power(top_run)
        part_power = read_power(part_run)
        top_layout = read_def(top_run / "layout" / "final.def")
        part_layout = read_def(part_run / "layout" / "final.def")
        blocks = placed_blocks(top_layout, args.block)
        if not blocks:
            raise Unreadable(f"{top_layout['path']}: no instance of {args.block}")
        px0, py0, px1, py1 = part_layout["die"]
        size = (px1 - px0, py1 - py0)
        top_clock, _ = clock_cells(top_run / "layout" / "final.v", args.block)
        part_clock, _ = clock_cells(part_run / "layout" / "final.v", args.block)
        top_instances = read_instances(top_run)
        part_instances = read_instances(part_run)

        results, taps, maps_of = [], {}, {}
        for rail in args.rails:
            top = read_drops(top_run / "ir" / f"{rail}.voltage.csv", args.supply, top_instances)
            part = read_drops(part_run / "ir" / f"{rail}.voltage.csv", args.supply, part_instances)
            part = {name: (value, x - px0, y - py0) for name, (value, x, y) in part.items()}
            figures, pins, beside = rail_figures(rail, top, part, blocks, size, top_clock, part_clock)
            results.append((figures, pins, beside))

            boxes = supply_pins(top_layout, rail)
            if not boxes:
                raise Unreadable(f"{top_layout['path']}: no pin of {rail}")
            taps[rail] = tap_currents(rail, boxes, read_branches(top_run, rail))
            supplied = sum(current for *_, current in taps[rail])
            expected = top_power / 1000 / args.supply
            if abs(supplied - expected) > TAP_TOLERANCE * expected:
                raise Unreadable(f"{rail}: the taps carry {supplied * 1000:.2f} mA, the power of "
                                 f"{top_power:.2f} mW draws {expected * 1000:.2f} mA")

            points = [(x, y, value) for name, (value, x, y) in top.items() if name not in blocks]
            for block, (pin, _, _) in pins.items():
                for value, x, y in part.values():
                    points.append((*place_in_top(blocks[block], size, x, y), pin + value))
            maps_of[rail] = (numpy.array(points), figures[3].where)
    except Unreadable as error:
        print(f"ir_report: cannot run: {error}")
        return 2

    # Figures per rail
    print(f"power at the virus load: {top_power:.2f} mW for the block, {part_power:.2f} mW for each partition")
    print(f"the figures at {SCALE} times that power are those at it scaled by {SCALE}, since a static "
          f"solution is linear in its loads")
    header = ["Figure", "Rail", "Drop mV", "Drop %", f"{SCALE}x mV", f"{SCALE}x %", f"Limit {SCALE}x", "Verdict",
              "Where (um)"]
    rows, failed = [], False
    for figures, _, _ in results:
        for figure in figures:
            millivolts = figure.percent * args.supply * 10
            rows.append([figure.title, figure.rail, f"{millivolts:.3f}", f"{figure.percent:.3f}",
                         f"{millivolts * SCALE:.3f}", f"{figure.percent * SCALE:.3f}", f"{figure.limit * SCALE:.2f}%",
                         "PASS" if figure.passed() else "FAIL", figure.where])
            failed |= not figure.passed()
    for line in table(header, rows):
        print(line)

    pin_rows = []
    for figures, pins, beside in results:
        for block, (value, x, y) in pins.items():
            name, (near, near_x, near_y) = beside[block]
            pin_rows.append([block, figures[0].rail, f"{value * args.supply * 10:.3f}", f"{value:.3f}",
                             f"{value * args.supply * 10 * SCALE:.3f}", f"{value * SCALE:.3f}",
                             f"({x:.2f}, {y:.2f})", f"{near * args.supply * 10:.3f}",
                             located(name, near_x, near_y)])
    pin_header = ["Partition", "Rail", "Drop mV", "Drop %", f"{SCALE}x mV", f"{SCALE}x %", "Pin node (um)",
                  "Top cells in span, mV", "Where (um)"]
    for line in table(pin_header, pin_rows):
        print(line)

    # Taps
    tap_rows = []
    for rail, found in taps.items():
        total = sum(current for *_, current in found)
        for number, (x, y, layer, current) in enumerate(found, start=1):
            tap_rows.append([f"{rail} {number}", layer, f"({x:.2f}, {y:.2f})", f"{current * 1000:.2f}",
                             f"{current * 1000 * SCALE:.2f}", f"{100 * current / total:.1f}"])
        tap_rows.append([f"{rail} total", "", "", f"{total * 1000:.2f}", f"{total * 1000 * SCALE:.2f}",
                         f"{100 * total / (top_power / 1000 / args.supply):.1f} of the power"])
    tap_header = ["Tap", "Layer", "Centre (um)", "mA", f"{SCALE}x mA", "Share %"]
    for line in table(tap_header, tap_rows):
        print(line)

    # Table fragment and maps
    out.mkdir(parents=True, exist_ok=True)
    maps.mkdir(parents=True, exist_ok=True)
    fragment = table(header, rows) + [""] + table(pin_header, pin_rows) + [""] + table(tap_header, tap_rows)
    (out / "ir_report.rst").write_text("\n".join(fragment) + "\n")
    print(f"table: {out / 'ir_report.rst'}")
    for rail, (points, where) in maps_of.items():
        at = re.search(r"\(([-\d.]+), ([-\d.]+)\)$", where)
        path = maps / f"ir_top_{rail.lower()}.png"
        draw_map(path, rail, top_layout["die"], points, blocks, size, taps[rail],
                 (float(at.group(1)), float(at.group(2))), args.supply)
        print(f"map: {path}")

    print(f"ir_report: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
