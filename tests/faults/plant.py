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


FLOP_CELL = re.compile(r"sg13g2_s?df\w*$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
BUFFER_CELL = re.compile(r"^sg13g2_(buf|dlygate)\w*$")


def pin_of(match, pin):
    """Span and net of one pin of an instance match, or None."""
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(3))
    if not found:
        return None
    return match.start(3) + found.start(1), match.start(3) + found.end(1), found.group(1).strip()


def replace_spans(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def unreset(args):
    """Tie the reset pin of every flop under the instance prefixes high, so
    that those registers start unknown."""
    path = Path(args.netlist)
    text = path.read_text()
    edits = []
    names = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if not FLOP_CELL.search(match.group(1)) or not name.startswith(tuple(args.prefix)):
            continue
        pin = pin_of(match, "RESET_B")
        if pin is None or pin[2].startswith("1'b"):
            continue
        edits.append((pin[0], pin[1], "1'b1"))
        names.append(name)
    if not edits:
        fail(f"no flop under {' '.join(args.prefix)} with a driven RESET_B in {path}")
    path.write_text(replace_spans(text, edits))
    print(f"plant: RESET_B of {len(edits)} flops under {' '.join(args.prefix)} tied to 1'b1, first {names[0]}")


def unchain(args):
    """Take one scan flop out of its chain. Its successor's scan input moves
    to the flop's own scan input net, and the flop's scan input is tied low,
    so the chain stays whole and one flop shorter while the flop keeps its
    function. The successor is the scan input that the flop's Q drives,
    directly or through buffers and delay cells that drive nothing else."""
    path = Path(args.netlist)
    text = path.read_text()
    flops = []
    for match in INSTANCE.finditer(text):
        scan_data = pin_of(match, "SCD")
        output = pin_of(match, "Q")
        if FLOP_CELL.search(match.group(1)) and scan_data and output:
            flops.append((match.group(2).lstrip("\\"), scan_data, output[2]))
    successors = {}
    for name, scan_data, _ in flops:
        successors.setdefault(scan_data[2], []).append((name, scan_data))
    # Buffers and delay cells with one load, which hold repair puts between
    # a Q and the next scan input: the chain is followed through them
    through = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            if pin.group(1) not in ("X", "Y", "Q", "Q_N"):
                loads[pin.group(2).strip()] = loads.get(pin.group(2).strip(), 0) + 1
        source, sink = pin_of(match, "A"), pin_of(match, "X")
        if BUFFER_CELL.search(match.group(1)) and source and sink:
            through[source[2]] = sink[2]
    for name, scan_data, output in flops:
        if args.instance and name != args.instance:
            continue
        while output not in successors and output in through and loads.get(output) == 1:
            output = through[output]
        if scan_data[2].startswith("1'b") or len(successors.get(output, [])) != 1:
            continue
        successor, successor_data = successors[output][0]
        # An escaped name ends at white space, so it keeps one before the bracket
        net = scan_data[2] + " " if scan_data[2].startswith("\\") else scan_data[2]
        edits = [(successor_data[0], successor_data[1], net), (scan_data[0], scan_data[1], "1'b0")]
        path.write_text(replace_spans(text, edits))
        print(f"plant: {name} taken out of its chain, {successor}.SCD now on {scan_data[2]}, {name}.SCD tied to 1'b0")
        return
    fail(f"no scan flop {args.instance or ''} whose Q drives exactly one scan input in {path}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def undo_cut(args):
    """Put the cut pin of an ECO round back on its old net, as the round's
    report names it ('cut: INSTANCE/PIN moves from OLD to NEW'), so that the
    new term no longer reaches its register."""
    report = Path(args.round).read_text()
    cut = re.search(r"^cut: (\S+)/(\w+) moves from (\S+) to (\S+)$", report, re.MULTILINE)
    if not cut:
        fail(f"no cut in {args.round}")
    inst, pin, old, new = cut.groups()
    path = Path(args.netlist)
    text = path.read_text()
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") != inst:
            continue
        found = pin_of(match, pin)
        if not found or found[2].lstrip("\\").strip() != new:
            fail(f"{inst}/{pin} is not on {new} in {path}")
        path.write_text(replace_spans(text, [(found[0], found[1], verilog_name(old))]))
        print(f"plant: {inst}/{pin} moved back from {new} to {old}")
        return
    fail(f"no instance {inst} in {path}")


def second_driver(args):
    """Add a buffer that drives a port's net, fed from the net of the first
    tie cell, so that the port has two drivers."""
    path = Path(args.netlist)
    text = path.read_text()
    assign = re.search(r"^\s*assign\s+" + re.escape(args.port) + r"\s*=\s*(\S+?)\s*;", text, re.MULTILINE)
    net = assign.group(1) if assign else args.port
    tie = re.search(r"^\s*sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^()]*)\)\s*\)\s*;", text, re.MULTILINE)
    end = text.rfind("endmodule")
    if not tie or end < 0 or not re.search(r"\(" + re.escape(net) + r"\)", text):
        fail(f"no driven net of {args.port} and no tie cell to feed a second driver in {path}")
    line = f" sg13g2_buf_1 fault_second_driver (.A({tie.group(1).strip()}),\n    .X({net}));\n"
    path.write_text(text[:end] + line + text[end:])
    print(f"plant: fault_second_driver added on {net}, the net of {args.port}")


def through_data(args):
    """Move a chain through a register's data input: the successor of a
    scan flop (the one named, else the first that fits) takes the flop's Q
    on D, in place of its own data, and its scan input is tied low."""
    path = Path(args.netlist)
    text = path.read_text()
    flops = []
    for match in INSTANCE.finditer(text):
        scan_data = pin_of(match, "SCD")
        data = pin_of(match, "D")
        output = pin_of(match, "Q")
        if FLOP_CELL.search(match.group(1)) and scan_data and data and output:
            flops.append((match.group(2).lstrip("\\"), scan_data, data, output[2]))
    by_scan = {}
    for name, scan_data, data, _ in flops:
        by_scan.setdefault(scan_data[2], []).append((name, scan_data, data))
    for name, _, _, output in flops:
        if args.instance and name != args.instance:
            continue
        if len(by_scan.get(output, [])) != 1:
            continue
        successor, successor_scan, successor_data = by_scan[output][0]
        edits = [(successor_data[0], successor_data[1], output), (successor_scan[0], successor_scan[1], "1'b0")]
        path.write_text(replace_spans(text, edits))
        print(f"plant: {successor}.D now on {output} (was {successor_data[2]}), its SCD tied to 1'b0")
        return
    fail(f"no scan flop {args.instance or ''} whose Q drives exactly one scan input directly in {path}")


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
    """Multiply every capacitance of a SPEF, or only those of the nets whose
    names match a pattern."""
    path = Path(args.spef)
    pattern = re.compile(args.nets) if args.nets else None
    names = {}
    out = []
    section = None
    in_scope = pattern is None
    changed = 0
    nets = 0
    for line in path.read_text().splitlines():
        words = line.split()
        if section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
            out.append(line)
            continue
        if line.startswith("*D_NET") and len(words) == 3:
            in_scope = pattern is None or bool(pattern.search(names.get(words[1], words[1])))
            nets += in_scope
            if in_scope:
                line = f"*D_NET {words[1]} {float(words[2]) * args.factor:g}"
        elif line.startswith("*"):
            section = words[0] if words else None
        elif section == "*CAP" and len(words) in (3, 4) and in_scope:
            words[-1] = f"{float(words[-1]) * args.factor:g}"
            line = " ".join(words)
            changed += 1
        out.append(line)
    if not changed:
        fail(f"no capacitance {'of a net matching ' + args.nets + ' ' if args.nets else ''}in {path}")
    path.write_text("\n".join(out) + "\n")
    print(f"plant: {changed} capacitances of {nets} nets of {path} multiplied by {args.factor}")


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

    command = commands.add_parser("unreset")
    command.add_argument("netlist")
    command.add_argument("prefix", nargs="+", help="instance name prefix without its escape")
    command.set_defaults(run=unreset)

    command = commands.add_parser("unchain")
    command.add_argument("netlist")
    command.add_argument("--instance", help="instance name without its escape, else the first that fits")
    command.set_defaults(run=unchain)

    command = commands.add_parser("undo-cut")
    command.add_argument("netlist")
    command.add_argument("round", help="the round's report, which names the cut")
    command.set_defaults(run=undo_cut)

    command = commands.add_parser("second-driver")
    command.add_argument("netlist")
    command.add_argument("port", help="port bit, such as scan_out[8]")
    command.set_defaults(run=second_driver)

    command = commands.add_parser("through-data")
    command.add_argument("netlist")
    command.add_argument("--instance", help="scan flop whose successor takes its Q on D, without its escape")
    command.set_defaults(run=through_data)

    command = commands.add_parser("move-instance")
    command.add_argument("deff", metavar="def")
    command.add_argument("instance")
    command.add_argument("dx", type=float)
    command.add_argument("dy", type=float)
    command.set_defaults(run=move_instance)

    command = commands.add_parser("scale-spef")
    command.add_argument("spef")
    command.add_argument("factor", type=float)
    command.add_argument("--nets", help="pattern of the net names to scale, else every net")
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
