#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed partition against its floorplan and scan targets
# ============================================================================

import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = {"hist_part": ROOT / "flow/part/settings.tcl"}

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
SRAM = "RM_IHPSG13_2P_512x16_c2_bm_bist"
LEFS = [
    PLATFORM / "lef/sg13g2_stdcell.lef",
    PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef",
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Expected SRAM orientation (DEF names) of each row, and the pin edge it gives
ROW_ORIENT = {"lower": "FS", "upper": "N"}
ROW_PINS = {"lower": "north", "upper": "south"}

GAP_TARGET = 75.0
GAP_TOLERANCE = 2.0
UTIL_BELOW = 1.5
UTIL_ABOVE = 1.5
SCAN_PREFIX = "sg13g2_sdf"
FLOP_PATTERN = re.compile(r"sg13g2_s?df")
SYNC_FIRST_STAGE = ("*.stage1*", "*/stage1*")
LOCKUP = "sg13g2_dllrq_1"
REPEATERS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    """Simple 'set name value' lines of a Tcl settings file."""
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            values[name] = value[1:-1].split()
        elif not value.startswith("["):
            values[name] = value
    return values


def read_lef_macros(paths):
    """Size of each macro, and the edge of a block's signal pins."""
    macros = {}
    for path in paths:
        name = None
        site = None
        pin_use = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                macros[name] = {"size": None, "pin_y": []}
            elif words[0] == "SITE" and len(words) == 2 and name is None:
                site = words[1]
            elif words[0] == "SIZE" and name is None and site:
                macros[site] = {"size": (float(words[1]), float(words[3])), "pin_y": []}
                site = None
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin_use = None
            elif name and words[0] == "USE":
                pin_use = words[1]
            elif name and words[0] == "RECT" and pin_use == "SIGNAL":
                macros[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return macros


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + int(count_x) * int(step_x) / units, y))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": match.group(1) if match else "UNPLACED",
            "x": int(match.group(2)) / units if match else None,
            "y": int(match.group(3)) / units if match else None,
            "orient": match.group(4) if match else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[1])
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "direction": re.search(r"\+ DIRECTION (\S+)", statement).group(1),
        }
    design["pins"] = pins

    nets = {}
    wire_layers = set()
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        members = [(unescape(inst), pin) for inst, pin in
                   re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[name] = members
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    design["blockages"] = [
        tuple(int(v) / units for v in match.groups())
        for match in re.finditer(
            r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name:<24} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return max(dx, dy)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def port_matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def check_macros(report, design, settings, macros, core):
    srams = {n: c for n, c in design["components"].items() if c["master"] == SRAM}
    report.check("sram count", len(srams) == 4, f"{len(srams)} of 4")
    if len(srams) != 4:
        return None
    boxes = {n: box_of(c, macros) for n, c in srams.items()}
    by_y = sorted(srams, key=lambda n: boxes[n][1])
    rows = {"lower": by_y[:2], "upper": by_y[2:]}
    pin_y = macros[SRAM]["pin_y"]
    height = macros[SRAM]["size"][1]
    native = "south" if sum(pin_y) / len(pin_y) < height / 2 else "north"

    for row, names in rows.items():
        for name in names:
            orient = srams[name]["orient"]
            flipped = orient in ("FS", "S")
            facing = {"south": "north", "north": "south"}[native] if flipped else native
            report.check(f"{row} orientation", orient == ROW_ORIENT[row] and facing == ROW_PINS[row],
                         f"{name} {orient}, pins face {facing}")

    site = 0.48
    for row, names in rows.items():
        west, east = sorted(names, key=lambda n: boxes[n][0])
        report.check("flush west", abs(boxes[west][0] - core[0]) < 0.01,
                     f"{west} at {boxes[west][0]:.2f}, core edge {core[0]:.2f}")
        report.check("flush east", 0 <= core[2] - boxes[east][2] < site,
                     f"{east} ends {core[2] - boxes[east][2]:.2f} um short of the core edge")
        gap = boxes[east][0] - boxes[west][2]
        report.check(f"{row} gap", abs(gap - GAP_TARGET) <= GAP_TOLERANCE, f"{gap:.2f} um")
    for name, component in srams.items():
        x, y = component["x"], component["y"]
        report.check("sram grid", on_grid(x, 0.005) and on_grid(y, 0.005) and on_grid(x - core[0], site)
                     and on_grid(y - core[1], 0.42), f"{name} at ({x:.3f}, {y:.3f})")

    channel = boxes[rows["upper"][0]][1] - boxes[rows["lower"][0]][3]
    report.check("lane channel", channel >= float(settings["channel_height"]),
                 f"{channel:.2f} um between the rows")
    return boxes, rows


def check_halos(report, design, macros, boxes, halo):
    cells = 0
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == SRAM or component["x"] is None:
            continue
        cells += 1
        box = box_of(component, macros)
        if any(distance(box, sram_box) < halo - 1e-6 for sram_box in boxes.values()):
            intruders.append(name)
    report.check("halo", not intruders,
                 f"{len(intruders)} of {cells} cells within {halo:g} um of an SRAM"
                 + (f", such as {intruders[0]}" if intruders else ""))


def check_blockages(report, design, boxes, rows):
    west, east = sorted(rows["lower"], key=lambda n: boxes[n][0])
    gap_lx, gap_ux = boxes[west][2], boxes[east][0]
    inside = [b for b in design["blockages"] if b[0] >= gap_lx - 0.01 and b[2] <= gap_ux + 0.01]
    report.check("gap mouths", len(inside) >= 3, f"{len(inside)} soft blockages in the gap column")


def check_utilization(report, design, macros, core, target):
    area = 0.0
    for component in design["components"].values():
        width, height = macros[component["master"]]["size"]
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    util = 100 * area / core_area
    report.check("utilization", target - UTIL_BELOW <= util <= target + UTIL_ABOVE,
                 f"{util:.1f}% (cells and SRAMs over the core), placed target {target:g}%")


def check_pins(report, design, settings, boxes, rows, core):
    die = design["die"]
    south_patterns = settings["south_ports"]
    north_patterns = settings["north_ports"]
    core_chains = int(settings["core_chains"])
    layers = settings["pin_layers"]
    lower = sorted(rows["lower"], key=lambda n: boxes[n][0])
    gap = (boxes[lower[0]][2], boxes[lower[1]][0])

    wrong = []
    for name, pin in design["pins"].items():
        scan = re.match(r"scan_(in|out)\[(\d+)\]", name)
        if scan:
            side = "south" if int(scan.group(2)) < core_chains else "north"
        elif port_matches(name, south_patterns):
            side = "south"
        elif port_matches(name, north_patterns):
            side = "north"
        else:
            wrong.append(f"{name} belongs to no side")
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = "south" if pin["y"] < 1.0 else "north" if pin["y"] > die[3] - 1.0 else "side"
        if edge != side:
            wrong.append(f"{name} on the {edge} edge")
        elif side == "south" and not gap[0] <= pin["x"] <= gap[1]:
            wrong.append(f"{name} outside the lower gap at x {pin['x']:.2f}")
        if pin["layer"] not in layers:
            wrong.append(f"{name} on {pin['layer']}")
    report.check("pin sides", not wrong,
                 f"{len(design['pins'])} pins" + (f", {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))

    clock = design["pins"].get(settings["clock_pin"])
    centre = (core[0] + core[2]) / 2
    if clock is None or clock["x"] is None:
        report.check("clock pin", False, f"{settings['clock_pin']} missing or unplaced")
    else:
        report.check("clock pin", clock["y"] < 1.0 and abs(clock["x"] - centre) <= 1.0,
                     f"{settings['clock_pin']} at x {clock['x']:.2f}, centre {centre:.2f}")


def check_layers(report, design, settings):
    top = settings["top_signal_layer"]
    span = settings["signal_layers"].split("-")
    allowed = LAYERS[:LAYERS.index(top) + 1]
    report.check("routing layers", span[-1] in allowed and top == "Metal5",
                 f"signals {settings['signal_layers']}, top {top}")
    above = [layer for layer in design["wire_layers"] if layer not in allowed]
    pins_above = [n for n, p in design["pins"].items() if p["layer"] and p["layer"] not in allowed]
    report.check("signal layers used", not above and not pins_above,
                 f"wires above {top}: {sorted(above)}, pins above it: {len(pins_above)}")


def check_scan(report, design, settings):
    components = design["components"]
    flops = {n for n, c in components.items() if FLOP_PATTERN.match(c["master"])}
    plain = sorted(n for n in flops if not components[n]["master"].startswith(SCAN_PREFIX))
    report.check("scan flops", not plain,
                 f"{len(flops)} flops" + (f", {len(plain)} not swapped, such as {plain[0]}" if plain else ""))

    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net
    port_net = {pin: net for net, members in design["nets"].items()
                for inst, pin in members if inst == "PIN"}

    outputs = {"X", "Q", "Y"}

    def loads(net, seen=None):
        """Pins that a net reaches through buffers, inverters and delay cells."""
        seen = seen if seen is not None else set()
        found = []
        for inst, pin in design["nets"].get(net, []):
            master = components.get(inst, {}).get("master", "")
            if master.startswith(REPEATERS) and pin == "A":
                out = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += loads(out, seen)
            elif pin not in outputs:
                found.append((inst, pin))
        return found

    expected = int(settings["core_chains"]) + 1
    on_chain = set()
    chains = 0
    faults = []
    for bit in range(expected):
        net = port_net.get(f"scan_in[{bit}]")
        length = 0
        last = None
        visited = set()
        reached = loads(net) if net else []
        while True:
            nexts = [inst for inst, pin in reached if pin == "SCD" and inst in flops]
            if len(nexts) != 1:
                break
            inst = nexts[0]
            if inst in visited:
                faults.append(f"chain {bit} loops at {inst}")
                break
            visited.add(inst)
            length += 1
            last = inst
            reached = loads(pin_net.get((inst, "Q")))
        latches = [inst for inst, pin in reached if pin == "D"
                   and components.get(inst, {}).get("master") == LOCKUP]
        ends = bool(latches) and ("PIN", f"scan_out[{bit}]") in loads(pin_net.get((latches[0], "Q")))
        if length and ends:
            chains += 1
            on_chain |= visited
        else:
            faults.append(f"chain {bit} breaks after {length} flops")
        if last and any(fnmatch.fnmatchcase(last, p) for p in SYNC_FIRST_STAGE):
            faults.append(f"chain {bit} ends on {last}")
    report.check("scan chains", chains == expected and not faults,
                 f"{chains} of {expected} chains end in a lockup latch at scan_out"
                 + (f", {faults[0]}" if faults else ""))
    missed = sorted(flops - on_chain)
    report.check("flops on chains", not missed,
                 f"{len(on_chain)} of {len(flops)} flops" + (f", such as {missed[0]} off" if missed else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py LEVEL DEF")
        return 1
    level, def_path = sys.argv[1], sys.argv[2]
    if level not in SETTINGS:
        print(f"FAIL  no floorplan targets for {level}")
        return 1
    missing = [str(p) for p in [Path(def_path), SETTINGS[level], *LEFS] if not p.exists()]
    if missing:
        print(f"FAIL  cannot run, missing {', '.join(missing)}")
        return 1

    settings = read_settings(SETTINGS[level])
    macros = read_lef_macros(LEFS)
    design = read_def(def_path)
    if not design["rows"]:
        print("FAIL  cannot run, the DEF has no rows")
        return 1
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + macros["CoreSite"]["size"][1])
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if unknown:
        print(f"FAIL  cannot run, no LEF size for {', '.join(unknown)}")
        return 1

    report = Report()
    check_utilization(report, design, macros, core, float(settings["target_util"]))
    placed = check_macros(report, design, settings, macros, core)
    if placed:
        boxes, rows = placed
        check_halos(report, design, macros, boxes, float(settings["macro_halo"]))
        check_blockages(report, design, boxes, rows)
        check_pins(report, design, settings, boxes, rows, core)
    check_layers(report, design, settings)
    check_scan(report, design, settings)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
