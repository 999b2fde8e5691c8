#!/usr/bin/env python3
# ============================================================================
# plant.py: deliberate test bugs in built files
# ============================================================================

# Each command damages one built file in place, in the copy of the project
# that the sign-off command's fault check makes, and prints what it changed.
# It fails when the damage cannot be placed, so that a fault never passes by
# leaving its input unchanged.

import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"plant: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def tie_pin(args):
    """Tie one pin of a cell's first instance, of the one named, or of every
    instance under a prefix, to a constant."""
    path = Path(args.netlist)
    text = path.read_text()
    instance = re.compile(r"^\s*" + re.escape(args.cell) + r"\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    edits = []
    for match in instance.finditer(text):
        name = match.group(1).lstrip("\\")
        if args.instance and name != args.instance:
            continue
        if args.prefix and not name.startswith(args.prefix):
            continue
        pin = re.search(r"\." + args.pin + r"\(([^()]*)\)", match.group(2))
        if not pin or pin.group(1).strip().startswith("1'b"):
            continue
        edits.append((match.start(2) + pin.start(1), match.start(2) + pin.end(1), name, pin.group(1).strip()))
        if not args.prefix:
            break
    if not edits:
        fail(f"no {args.cell} {args.instance or args.prefix or ''} with a driven {args.pin} in {path}")
    for start, end, name, net in reversed(edits):
        text = text[:start] + args.value + text[end:]
    path.write_text(text)
    print(f"plant: pin {args.pin} of {len(edits)} {args.cell} tied to {args.value}, first {edits[0][2]} (was {edits[0][3]})")


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

def move_instance(args):
    """Move a placed component of a DEF by dx, dy micrometres."""
    path = Path(args.deff)
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    if not units:
        fail(f"no UNITS line in {path}")
    scale = int(units.group(1))
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.instance) +
                         r"\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))", re.MULTILINE | re.DOTALL)
    match = pattern.search(text)
    if not match:
        fail(f"no placed component {args.instance} in {path}")
    x = int(match.group(2)) + round(args.dx * scale)
    y = int(match.group(3)) + round(args.dy * scale)
    path.write_text(text[:match.start(2)] + f"{x} {y}" + text[match.end(3):])
    print(f"plant: {args.instance} moved by {args.dx} um, {args.dy} um")


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

def scale_spef(args):
    """Multiply every capacitance of a SPEF."""
    path = Path(args.spef)
    out = []
    section = None
    changed = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("*D_NET") and len(words) == 3:
            line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}"
        elif line.startswith("*"):
            section = words[0] if words else None
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * args.factor:g}"
            line = " ".join(words)
            changed += 1
        out.append(line)
    if not changed:
        fail(f"no capacitance in {path}")
    path.write_text("\n".join(out) + "\n")
    print(f"plant: {changed} capacitances of {path} multiplied by {args.factor}")


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

def scale_drop(args):
    """Multiply every instance's drop in one rail's voltage file."""
    path = Path(args.csv)
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    header = [cell.strip().lower() for cell in rows[0]]
    columns = [index for index, name in enumerate(header) if "volt" in name]
    if len(columns) != 1 or len(rows) < 2:
        fail(f"no single voltage column in {path}")
    column = columns[0]
    for row in rows[1:]:
        if row:
            voltage = float(row[column])
            reference = args.supply if voltage > args.supply / 2 else 0.0
            row[column] = f"{reference + (voltage - reference) * args.factor:.6f}"
    with open(path, "w", newline="") as handle:
        csv.writer(handle).writerows(rows)
    print(f"plant: drops of {len(rows) - 1} rows in {path} multiplied by {args.factor}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("tie-pin")
    command.add_argument("netlist")
    command.add_argument("cell")
    command.add_argument("pin")
    command.add_argument("value")
    command.add_argument("--instance", help="instance name without its escape")
    command.add_argument("--prefix", help="every instance whose name starts so")
    command.set_defaults(run=tie_pin)

    command = commands.add_parser("move-instance")
    command.add_argument("deff", metavar="def")
    command.add_argument("instance")
    command.add_argument("dx", type=float)
    command.add_argument("dy", type=float)
    command.set_defaults(run=move_instance)

    command = commands.add_parser("scale-spef")
    command.add_argument("spef")
    command.add_argument("factor", type=float)
    command.set_defaults(run=scale_spef)

    command = commands.add_parser("scale-drop")
    command.add_argument("csv")
    command.add_argument("factor", type=float)
    command.add_argument("--supply", type=float, default=1.2)
    command.set_defaults(run=scale_drop)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
