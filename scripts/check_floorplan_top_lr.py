#!/usr/bin/env python3
# ============================================================================
# check_floorplan_top_lr.py: long-range top against its floorplan targets
# ============================================================================

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

import check_floorplan as base

ROOT = base.ROOT
SETTINGS = [ROOT / "flow/top/settings.tcl", ROOT / "flow/lr/top_settings.tcl"]
TOP_RTL = ROOT / "build/hist_top_lr/src/rtl/hist_top.sv"
SIGNOFF = ROOT / "signoff/hist_top_lr.toml"
PART_LEF = Path(os.environ.get("PART_VIEWS", ROOT / "build/hist_part_lr/views")) / "hist_part.lef"

TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
SPARE_OUTPUTS = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_mux2_1": "X",
                 "sg13g2_dfrbpq_1": "Q"}
SPARE_HIGH_PINS = {"RESET_B"}
SPARE_CLOCK_PIN = "CLK"
CLOCK_GATES = ("sg13g2_lgcp", "sg13g2_slgcp")
PITCH_TOLERANCE = 0.5


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings():
    values = {}
    for path in SETTINGS:
        values.update(base.read_settings(path))
    return values


def read_strap_pins(path, macro):
    """TopMetal1 rectangles of the block's supply pins, by net."""
    straps = {}
    inside = False
    net = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside or not words:
            continue
        elif words[0] == "PIN":
            net = words[1] if words[1] in ("VDD", "VSS") else None
        elif words[0] == "OBS" or (words[0] == "END" and len(words) == 2):
            net = None
        elif net and words[0] == "LAYER":
            layer = words[1]
        elif net and layer == "TopMetal1" and words[0] == "RECT":
            straps.setdefault(net, []).append(tuple(float(v) for v in words[1:5]))
        if words[:2] == ["END", macro]:
            break
    return straps


def read_vertical_wires(text, units, layer):
    """Vertical special wires of each supply net on one layer, as (x0, x1, y0, y1) in um."""
    wires = {}
    for statement in base.def_statements(text, "SPECIALNETS"):
        use = re.search(r"\+ USE (\S+)", statement)
        if not use or use.group(1) not in base.SUPPLY_USES:
            continue
        name = base.unescape(statement.split()[1])
        for found, width, x0, y0, x1, y1 in base.SPECIAL_PATH.findall(statement):
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            if found != layer or x0 != x1:
                continue
            half = int(width) / 2
            wires.setdefault(name, []).append(((int(x0) - half) / units, (int(x0) + half) / units,
                                               min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    return wires


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_aspect(report, design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = float(settings["aspect_min"]), float(settings["aspect_max"])
    aspect = width / height
    report.check("aspect", low <= aspect <= high,
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f} to 1, limits {low:g} to {high:g}")


def check_straps(report, boxes, straps, wires):
    """Every TopMetal2 strap over a partition lies exactly on a TopMetal1
    strap of that partition and of the same net, and every partition strap
    has one."""
    wrong = []
    landed = 0
    for part, box in sorted(boxes.items()):
        pins = {net: {(round(box[0] + r[0], 3), round(box[0] + r[2], 3)) for r in rects}
                for net, rects in straps.items()}
        for net in ("VDD", "VSS"):
            over = {(round(x0, 3), round(x1, 3)) for x0, x1, y0, y1 in wires.get(net, [])
                    if x0 < box[2] and x1 > box[0] and y0 <= box[1] + 0.01 and y1 >= box[3] - 0.01}
            for x0, x1 in sorted(over - pins.get(net, set())):
                wrong.append(f"{net} strap {x0:.2f} to {x1:.2f} over {part} lands on no {net} strap")
            for x0, x1 in sorted(pins.get(net, set()) - over):
                wrong.append(f"{part}'s {net} strap {x0:.2f} to {x1:.2f} has no TopMetal2 strap over it")
            landed += len(over & pins.get(net, set()))
    report.check("straps on partitions", landed > 0 and not wrong,
                 f"{landed} TopMetal2 straps on partition straps of the same net"
                 + (f", {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))


def check_spares(report, design, settings, boxes, die):
    prefix = settings["spare_prefix"]
    groups = int(settings["spare_groups"])
    masters = settings["spare_cells"]
    components = design["components"]
    spares = {n: c for n, c in components.items() if n.startswith(prefix) and c["master"] in masters}
    expected = groups * len(masters)
    by_group = {}
    for name, component in spares.items():
        by_group.setdefault(name[len(prefix):].split("_")[0], []).append(component)
    incomplete = [g for g, cells in by_group.items() if sorted(c["master"] for c in cells) != sorted(masters)]
    report.check("spare count", len(spares) == expected and len(by_group) == groups and not incomplete,
                 f"{len(spares)} spare cells in {len(by_group)} groups, expected {expected} in {groups}"
                 + (f", group {incomplete[0]} incomplete" if incomplete else ""))
    if not spares:
        return

    part_top = max(b[3] for b in boxes.values()) if boxes else die[1]
    wrong = [f"{n} is {c['status']}" for n, c in sorted(spares.items()) if c["status"] != "FIXED"]
    wrong += [f"{n} at y {c['y']:.2f}, below the top strip at {part_top:.2f}"
              for n, c in sorted(spares.items()) if c["y"] is not None and c["y"] < part_top]
    starts = sorted(min(c["x"] for c in cells if c["x"] is not None) for cells in by_group.values())
    steps = [b - a for a, b in zip(starts, starts[1:])]
    if steps and max(steps) - min(steps) > PITCH_TOLERANCE:
        wrong.append(f"group pitch {min(steps):.2f} to {max(steps):.2f} um")
    pitch = f"pitch {sum(steps) / len(steps):.2f} um" if steps else "one group"
    report.check("spare positions", not wrong,
                 f"fixed in the top strip, {pitch}" + (f", {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))

    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net
    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            master = components.get(inst, {}).get("master", "")
            if TIE_PINS.get(master) == pin:
                drivers[net] = master
            elif master.startswith(CLOCK_GATES) and pin == "GCLK":
                drivers[net] = master
    wrong = []
    for name, component in sorted(spares.items()):
        master = component["master"]
        output = pin_net.get((name, SPARE_OUTPUTS[master]))
        if output and len(design["nets"][output]) > 1:
            wrong.append(f"{name}/{SPARE_OUTPUTS[master]} drives {output}")
        if master.startswith("sg13g2_sdf"):
            wrong.append(f"{name} is a scan flip-flop")
        for (inst, pin), net in pin_net.items():
            if inst != name or pin == SPARE_OUTPUTS[master]:
                continue
            driver = drivers.get(net, "")
            if pin == SPARE_CLOCK_PIN:
                if driver.startswith(CLOCK_GATES) or driver.startswith("sg13g2_tie"):
                    wrong.append(f"{name}/{pin} is on {net}, driven by {driver}")
            elif driver != ("sg13g2_tiehi" if pin in SPARE_HIGH_PINS else "sg13g2_tielo"):
                wrong.append(f"{name}/{pin} is on {net}, not on a {'tie-high' if pin in SPARE_HIGH_PINS else 'tie-low'} cell")
        inputs = [p for (inst, p) in pin_net if inst == name and p != SPARE_OUTPUTS[master]]
        if master == "sg13g2_dfrbpq_1" and SPARE_CLOCK_PIN not in inputs:
            wrong.append(f"{name}/{SPARE_CLOCK_PIN} is open")
    report.check("spare ties", not wrong,
                 "inputs on tie cells, reset tied high, clock on a core clock net, outputs open"
                 if not wrong else f"{len(wrong)} wrong, such as {wrong[0]}")


# ----------------------------------------------------------------------------
# Fault input
# ----------------------------------------------------------------------------

def move_component(source, target, name, dx, dy):
    """Copy of a DEF with one component moved by dx and dy um."""
    text = Path(source).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(rf"(^\s*- {re.escape(name)} \S+.*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
    moved, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + round(dx * units)} "
                                          f"{int(m.group(3)) + round(dy * units)}{m.group(4)}", text, count=1)
    if count != 1:
        print(f"FAIL  {name} is not a placed component of {source}")
        return 1
    Path(target).write_text(moved)
    print(f"moved {name} by ({dx:g}, {dy:g}) um into {target}")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check(def_path, routed, taps_path):
    inputs = [Path(def_path), *SETTINGS, base.TECH_LEF, PART_LEF, TOP_RTL, SIGNOFF]
    missing = [str(p) for p in inputs + ([Path(taps_path)] if taps_path else []) if not p.exists()]
    if missing:
        print(f"FAIL  cannot run, missing {', '.join(missing)}")
        return 1

    settings = read_settings()
    widths = base.read_rtl_ports(TOP_RTL)
    size = base.read_lef_macros([PART_LEF]).get(base.PART_CELL, {}).get("size")
    part_pins = base.read_block_pins(PART_LEF, base.PART_CELL)
    straps = read_strap_pins(PART_LEF, base.PART_CELL)
    sources = tomllib.loads(SIGNOFF.read_text()).get("power", {}).get("sources", {})
    text = Path(def_path).read_text()
    sections = ["UNITS", "DIEAREA", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END DESIGN"]
    problems = [message for message, bad in [
        (f"no size of {base.PART_CELL} in {PART_LEF}", size is None),
        (f"no pins of {base.PART_CELL} in {PART_LEF}", not part_pins),
        (f"no TopMetal1 supply straps of {base.PART_CELL} in {PART_LEF}", not straps),
        (f"no ports read from {TOP_RTL}", not widths),
    ] if bad]
    absent = [name for name in sections if not re.search(rf"^{name}\b", text, re.M)]
    if absent:
        problems.append(f"the DEF has no {absent[0]} line")
    try:
        design = base.read_def(def_path, text)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        ports = base.read_supply_ports(text, units)
        buses = base.read_bus_wires(text, units, base.TAP_LAYER)
        vertical = read_vertical_wires(text, units, base.TAP_LAYER)
        slit_boxes, slit_unparsed = base.read_supply_boxes(text, base.SLIT_LAYERS)
    except (AttributeError, IndexError, KeyError, ValueError) as error:
        problems.append(f"the DEF cannot be read ({type(error).__name__}: {error})")
    if problems:
        print(f"FAIL  cannot run, {problems[0]}")
        return 1

    report = base.Report()
    check_aspect(report, design, settings)
    boxes = base.check_partitions(report, design, size)
    if boxes:
        base.check_top_pins(report, design, widths, boxes, part_pins)
        check_straps(report, boxes, straps, vertical)
    base.check_taps(report, design, ports, settings, boxes or {}, sources, taps_path, SIGNOFF)
    base.check_buses(report, design, buses, settings)
    base.check_slits(report, slit_boxes, slit_unparsed, units)
    check_spares(report, design, settings, boxes or {}, design["die"])
    if routed:
        vias = base.read_via_layers(base.TECH_LEF, text)
        nets, unparsed = base.read_routes(text, "NETS", vias)
        special, unparsed_special = base.read_routes(text, "SPECIALNETS", vias)
        base.check_wires(report, nets, special, unparsed + unparsed_special)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Check the long-range top against its floorplan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("target", nargs="?", help="with --move, the DEF to write")
    parser.add_argument("--routed", action="store_true", help="check the signal wires as well")
    parser.add_argument("--taps", help="tap list of the grid stage to compare with")
    parser.add_argument("--move", nargs=3, metavar=("COMPONENT", "DX", "DY"),
                        help="write a copy of the DEF with one component moved, in um, and check nothing")
    args = parser.parse_args()
    if args.move:
        if not args.target:
            print("FAIL  --move needs a DEF to write")
            return 1
        name, dx, dy = args.move
        return move_component(args.def_file, args.target, name, float(dx), float(dy))
    if args.target:
        print("FAIL  a second DEF is only taken with --move")
        return 1
    return check(args.def_file, args.routed, args.taps)


if __name__ == "__main__":
    sys.exit(main())
