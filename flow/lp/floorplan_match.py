# ============================================================================
# floorplan_match.py: a DEF's floorplan against the released one
# ============================================================================

import argparse
import re
import sys
from collections import Counter

MACRO_PREFIX = "RM_IHPSG13_"


class DefError(Exception):
    pass


def sections(text):
    found = {}
    for match in re.finditer(r"^(PINS|COMPONENTS|BLOCKAGES|SPECIALNETS) \d+ ;\n(.*?)^END \1", text,
                             re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


# DEF orientation as a map of a shape's corner about its placement point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_shapes(item):
    """Direction, use and the absolute shapes of one pin statement"""
    head = re.search(r"DIRECTION (\S+)(?: \+ USE (\S+))?", item)
    shapes = []
    for port in re.split(r"\+ PORT", item)[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            raise DefError(f"pin without a placement: {item:.80}")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            ax, ay = ORIENT[orient](int(corners[0]), int(corners[1]))
            bx, by = ORIENT[orient](int(corners[2]), int(corners[3]))
            shapes.append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    if not head or not shapes:
        raise DefError(f"pin without direction or shape: {item:.80}")
    return (head.group(1), head.group(2), tuple(sorted(shapes)))


def statements(body):
    return [" ".join(item.split()) for item in re.split(r"(?m)^\s*- ", body)[1:]]


def floorplan(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")

    header = {}
    for key in ("UNITS DISTANCE MICRONS", "DIEAREA"):
        match = re.search(rf"^{key} (.*?) ;$", text, re.M)
        if not match:
            raise DefError(f"{path}: no {key}")
        header[key] = match.group(1)

    parts = sections(text)
    for name in ("PINS", "COMPONENTS", "SPECIALNETS"):
        if name not in parts:
            raise DefError(f"{path}: no {name} section")

    # Rows and tracks by position, not by name
    rows = Counter(" ".join(line.split()[2:]) for line in re.findall(r"^ROW .*;$", text, re.M))
    tracks = Counter(re.findall(r"^TRACKS .*;$", text, re.M))

    pins = {}
    for item in statements(parts["PINS"]):
        pins[item.split()[0]] = pin_shapes(item)

    macros = {}
    for item in statements(parts["COMPONENTS"]):
        words = item.split()
        if words[1].startswith(MACRO_PREFIX):
            macros[words[0]] = " ".join(words[1:])

    blockages = Counter(statements(parts.get("BLOCKAGES", "")))

    # Supply shapes, without the list of connected pins that heads each net
    grid = {}
    for item in statements(parts["SPECIALNETS"]):
        name = item.split()[0]
        shapes = re.split(r" (?=\+ ROUTED |NEW )", item)[1:]
        grid[name] = Counter(shape.removeprefix("+ ROUTED ").removeprefix("NEW ").rstrip(" ;")
                             for shape in shapes)

    if not rows or not pins or not macros or not grid:
        raise DefError(f"{path}: {len(rows)} rows, {len(pins)} pins, {len(macros)} SRAMs, "
                       f"{len(grid)} supply nets")
    return {"header": header, "rows": rows, "tracks": tracks, "pins": pins, "macros": macros,
            "blockages": blockages, "grid": grid}


def compare_maps(name, released, other):
    faults = []
    for key in sorted(set(released) | set(other)):
        if key not in other:
            faults.append(f"{name} {key}: missing")
        elif key not in released:
            faults.append(f"{name} {key}: not in the released layout")
        elif released[key] != other[key]:
            faults.append(f"{name} {key}: {other[key]!s:.120} against {released[key]!s:.120}")
    return faults


def compare_counts(name, released, other):
    missing = released - other
    extra = other - released
    faults = [f"{name}: missing {item}" for item in sorted(missing)[:5]]
    faults += [f"{name}: extra {item}" for item in sorted(extra)[:5]]
    if missing or extra:
        faults.append(f"{name}: {sum(missing.values())} missing, {sum(extra.values())} extra")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="DEF of the released partition")
    parser.add_argument("layout", help="DEF to compare")
    args = parser.parse_args()

    try:
        released = floorplan(args.released)
        layout = floorplan(args.layout)
    except DefError as error:
        print(f"floorplan_match: FAIL, {error}")
        return 2

    print("# Generated by flow/lp/floorplan_match.py (make floorplan-part-lp, final-part-lp)")
    print(f"floorplan_match: {args.layout} against {args.released}")
    checks = [
        ("die and units", compare_maps("header", released["header"], layout["header"]),
         layout["header"]["DIEAREA"]),
        ("rows", compare_counts("row", released["rows"], layout["rows"]),
         f"{sum(layout['rows'].values())} rows"),
        ("tracks", compare_counts("track", released["tracks"], layout["tracks"]),
         f"{sum(layout['tracks'].values())} track sets"),
        ("pins", compare_maps("pin", released["pins"], layout["pins"]),
         f"{len(layout['pins'])} pins, directions, layers and shapes"),
        ("SRAMs", compare_maps("SRAM", released["macros"], layout["macros"]),
         f"{len(layout['macros'])} SRAMs, positions and orientations"),
        ("blockages", compare_counts("blockage", released["blockages"], layout["blockages"]),
         f"{sum(layout['blockages'].values())} blockages"),
    ]
    grid_faults = []
    for net in sorted(set(released["grid"]) | set(layout["grid"])):
        grid_faults += compare_counts(f"grid {net}", released["grid"].get(net, Counter()),
                                      layout["grid"].get(net, Counter()))
    checks.append(("grid", grid_faults,
                   ", ".join(f"{net} {sum(shapes.values())} shapes" for net, shapes in layout["grid"].items())))

    failed = False
    for name, faults, summary in checks:
        print(f"  {name:<14} {'FAIL' if faults else 'PASS'}  {summary}")
        for fault in faults[:10]:
            print(f"      {fault}")
        failed |= bool(faults)
    print(f"floorplan_match: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
