#!/usr/bin/env python3
# ============================================================================
# pin_table.py: pin table by edge from a block's LEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

EDGE_ORDER = ("south", "north", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
OPENERS = ("MACRO", "PIN", "PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "SITE")


class Unparsable(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------


def statements(text):
    """The LEF's statements as token lists, comments removed.

    END lines and block openers carry no semicolon, so they are taken a line
    at a time. Every other statement runs to its semicolon.
    """
    current = []
    for number, line in enumerate(text.splitlines(), 1):
        tokens = line.split("#", 1)[0].replace(";", " ; ").split()
        if not tokens:
            continue
        if not current and (tokens[0] == "END" or (tokens[0] in OPENERS and ";" not in tokens)):
            if len(tokens) > 2:
                raise Unparsable(f"line {number}: cannot read '{line.strip()}'")
            yield tokens
            continue
        for token in tokens:
            current.append(token)
            if token == ";":
                yield current
                current = []
    if current:
        raise Unparsable(f"statement not closed at the end of the file: {' '.join(current[:8])}")


def numbers(tokens, count, where):
    try:
        values = [float(token) for token in tokens]
    except ValueError:
        raise Unparsable(f"{where}: not a number in {' '.join(tokens)}") from None
    if len(values) != count:
        raise Unparsable(f"{where}: {count} numbers expected, found {len(values)}")
    return values


def read_macro(path, wanted=None):
    """Size and pins of one macro: {name: (direction, use, [(layer, rect)])}."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unparsable(str(error)) from None

    macros = {}
    macro = pin = layer = None
    in_port = in_obs = False
    for statement in statements(text):
        keyword = statement[0]

        if keyword == "MACRO":
            if len(statement) != 2:
                raise Unparsable(f"MACRO statement without a single name: {' '.join(statement)}")
            macro = statement[1]
            macros[macro] = {"size": None, "pins": {}}
            continue
        if macro is None:
            continue

        if keyword == "END":
            name = statement[1] if len(statement) > 1 else ""
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            elif pin is not None and name == pin:
                pin = None
            elif pin is None and name == macro:
                macro = None
            else:
                raise Unparsable(f"unexpected END {name} in macro {macro}")
            continue

        if in_obs:
            continue
        if keyword == "OBS" and pin is None:
            in_obs = True
            continue

        if pin is None:
            if keyword == "SIZE":
                if len(statement) != 5 or statement[2] != "BY":
                    raise Unparsable(f"bad SIZE in macro {macro}")
                macros[macro]["size"] = tuple(numbers([statement[1], statement[3]], 2, f"SIZE of {macro}"))
            elif keyword == "PIN":
                if len(statement) != 2:
                    raise Unparsable(f"PIN statement without a single name in macro {macro}")
                pin = statement[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            continue

        entry = macros[macro]["pins"][pin]
        if in_port:
            if keyword == "LAYER":
                layer = statement[1]
            elif keyword == "RECT":
                if layer is None:
                    raise Unparsable(f"pin {pin}: RECT before LAYER")
                values = [token for token in statement[1:-1] if token != "MASK"]
                if statement[1] == "MASK":
                    values = values[1:]
                rect = numbers(values, 4, f"pin {pin}")
                entry["shapes"].append((layer, rect))
            elif keyword == "POLYGON":
                if layer is None:
                    raise Unparsable(f"pin {pin}: POLYGON before LAYER")
                points = numbers(statement[1:-1], len(statement) - 2, f"pin {pin}")
                if len(points) < 6 or len(points) % 2:
                    raise Unparsable(f"pin {pin}: POLYGON with {len(points)} coordinates")
                xs, ys = points[0::2], points[1::2]
                entry["shapes"].append((layer, [min(xs), min(ys), max(xs), max(ys)]))
            elif keyword not in ("WIDTH", "VIA", "CLASS"):
                raise Unparsable(f"pin {pin}: unexpected {keyword} in PORT")
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "DIRECTION":
            entry["direction"] = statement[1]
        elif keyword == "USE":
            entry["use"] = statement[1]

    if macro is not None or pin is not None:
        raise Unparsable(f"macro {macro} or pin {pin} not closed")
    if not macros:
        raise Unparsable("no MACRO")
    if wanted is None:
        if len(macros) != 1:
            raise Unparsable(f"{len(macros)} macros, name one of {', '.join(sorted(macros))}")
        wanted = next(iter(macros))
    if wanted not in macros:
        raise Unparsable(f"no macro {wanted}")

    found = macros[wanted]
    if found["size"] is None:
        raise Unparsable(f"macro {wanted} has no SIZE")
    if not found["pins"]:
        raise Unparsable(f"macro {wanted} has no pins")
    for name, entry in found["pins"].items():
        if entry["direction"] is None:
            raise Unparsable(f"pin {name} has no DIRECTION")
        if not entry["shapes"]:
            raise Unparsable(f"pin {name} has no shape")
    return wanted, found["size"], found["pins"]


# ----------------------------------------------------------------------------
# Edges and groups
# ----------------------------------------------------------------------------

def place(rect, size):
    """Nearest edge of the die and the shape's centre along it."""
    x0, y0, x1, y1 = rect
    width, height = size
    distance = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    edge = min(EDGE_ORDER, key=lambda name: distance[name])
    along = (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2
    return edge, along


def bit_ranges(indices):
    indices = sorted(set(indices), reverse=True)
    runs = []
    for index in indices:
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ", ".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs)


def groups(pins, size, gap):
    """Rows of bus bits on one edge, split where neighbours lie over gap apart."""
    sorted_out = {}
    for name, entry in pins.items():
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        for layer, rect in entry["shapes"]:
            edge, along = place(rect, size)
            key = (base, entry["direction"], entry["use"], edge)
            sorted_out.setdefault(key, []).append((along, index, layer))

    rows = []
    for (base, direction, use, edge), shapes in sorted_out.items():
        shapes.sort()
        cluster = [shapes[0]]
        for shape in shapes[1:]:
            if use not in SUPPLY_USES and shape[0] - cluster[-1][0] > gap:
                rows.append(row(base, direction, use, edge, cluster))
                cluster = []
            cluster.append(shape)
        rows.append(row(base, direction, use, edge, cluster))

    rows.sort(key=lambda item: (item["use"] in SUPPLY_USES, EDGE_ORDER.index(item["edge"]), item["low"]))
    return rows


def row(base, direction, use, edge, cluster):
    indices = [index for _, index, _ in cluster if index is not None]
    name = f"{base}[{bit_ranges(indices)}]" if indices else base
    layers = sorted({layer for _, _, layer in cluster})
    return {
        "name": name,
        "direction": "supply" if use in SUPPLY_USES else direction.lower(),
        "use": use,
        "edge": edge,
        "layers": ", ".join(layers),
        "low": cluster[0][0],
        "high": cluster[-1][0],
        "count": len(cluster),
    }


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def table(rows):
    header = ("Port group", "Direction", "Edge", "Layer", "Position (um)", "Count")
    cells = []
    for item in rows:
        if item["count"] == 1:
            position = f"{item['low']:.2f}"
        else:
            position = f"{item['low']:.2f} to {item['high']:.2f}"
        cells.append((f"``{item['name']}``", item["direction"], item["edge"], item["layers"], position,
                      str(item["count"])))
    widths = [max(len(header[column]), *(len(line[column]) for line in cells)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in cells:
        lines.append(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin table by edge from a block's LEF, as reStructuredText")
    parser.add_argument("lef", type=Path)
    parser.add_argument("--macro", help="macro to read, when the LEF holds more than one")
    parser.add_argument("--gap", type=float, default=50.0,
                        help="split a bus where neighbouring pins lie further apart than this (um)")
    parser.add_argument("--out", type=Path, help="write here instead of standard output")
    args = parser.parse_args()

    try:
        macro, size, pins = read_macro(args.lef, args.macro)
    except Unparsable as error:
        print(f"pin_table: cannot read {args.lef}: {error}", file=sys.stderr)
        return 2

    lines = [f".. Generated by scripts/pin_table.py from the LEF view of {macro}, do not edit.", ""]
    lines += table(groups(pins, size, args.gap))
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
        signals = sum(1 for entry in pins.values() if entry["use"] not in SUPPLY_USES)
        print(f"pin_table: {macro} {size[0]:.2f} x {size[1]:.2f} um, {signals} signal pins, wrote {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
