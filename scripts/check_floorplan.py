#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: layouts against their floorplan and scan targets
# ============================================================================

import argparse
import bisect
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = {"hist_part": ROOT / "flow/part/settings.tcl", "hist_top": ROOT / "flow/top/settings.tcl"}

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

# Top
TECH_LEF = PLATFORM / "lef/sg13g2_tech.lef"
PART_LEF = Path(os.environ.get("PART_VIEWS", ROOT / "build/hist_part/views")) / "hist_part.lef"
TOP_RTL = ROOT / "rtl/hist_top.sv"
TOP_SIGNOFF = ROOT / "signoff/hist_top.toml"
PART_CELL = "hist_part"
PARTITIONS = [f"u_part{index}" for index in range(4)]
PART_ORIENT = "N"
CHANNEL_LIMIT = 30.0

# A port is at the corner within 50 um of it, about the south strip's height
CORNER_REACH = 50.0
PIN_ALIGN = 0.5
TAP_LAYER = "TopMetal2"
TAP_COUNT = 5
TOP_SIGNAL_LAYER = "TopMetal1"
CUT_ABOVE = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5",
             "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}
SUPPLY_USES = ("POWER", "GROUND")

# The kit's slit rule (Slt.c) wants a slit in top metal wider than 30 um both
# ways. The top draws no slit layer, so no such square of its metal is solid.
SLIT_LAYERS = ("TopMetal1", "TopMetal2")
SLIT_WIDTH = 30.0

# Edge and place of every top port. The pixel ports of channel c lie
# straight under the pins of partition c / 4, so channel 0 is westmost.
PORT_GROUPS = [
    ("clock and reset", ("core_clk", "core_rst_n"), "south", "corner"),
    ("test", ("scan_en", "test_mode", "scan_in*", "scan_out*"), "south", "west of pixels"),
    ("pixels", ("pix_valid*", "pix_bin*", "pix_ready*"), "south", "under partition"),
    ("strobes", ("shot_strobe", "frame_strobe"), "south", "middle channel"),
    ("stream", ("hist_t*",), "north", "centre"),
    ("exposure", ("exp_*",), "north", None),
    ("ring inputs", ("ring_clk", "ring_rst_n", "ring_in_*"), "north", "west end"),
    ("ring outputs", ("ring_out_*",), "north", "east end"),
]
RULE_TEXT = {
    "corner": f"within {CORNER_REACH:g} um of the south-west corner",
    "west of pixels": "west of the pixel ports",
    "under partition": "under their partition pins",
    "middle channel": "in the channel of u_part1 and u_part2",
    "centre": "over u_part1 and u_part2",
    "west end": "over u_part0",
    "east end": "over u_part3",
}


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


def read_def(path, text=None):
    text = text if text is not None else Path(path).read_text()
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
# Top readers
# ----------------------------------------------------------------------------

def read_rtl_ports(path):
    """Width of each port of the top module."""
    ports = {}
    for _, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", path.read_text(), re.M):
        ports[name] = abs(int(msb) - int(lsb)) + 1 if msb else 0
    return ports


def read_block_pins(path, macro):
    """Bounding box and layer of each pin of one LEF macro."""
    pins = {}
    inside = False
    name = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside or not words:
            continue
        elif words[0] == "PIN":
            name = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            if name in pins:
                old = pins[name][1]
                x0, y0, x1, y1 = min(x0, old[0]), min(y0, old[1]), max(x1, old[2]), max(y1, old[3])
            pins[name] = (pins.get(name, (layer,))[0], (x0, y0, x1, y1))
        elif words[0] == "END" and words[1:] == [name]:
            name = None
        elif words[0] == "END" and words[1:] == [macro]:
            break
    return pins


def read_via_layers(lef_path, text):
    """Layers of every via that the technology LEF or the DEF defines."""
    vias = {}
    name = None
    for line in lef_path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].upper() == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and words[:1] == ["LAYER"]:
            vias[name].add(words[1])
        elif name and words[:2] == ["END", name]:
            name = None
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        vias[name] = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
    return vias


ROUTE_START = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|(?<!\S)NEW)\s+")
ROUTE_WORDS = {"RECT", "VIRTUAL", "TAPER", "*"}


def read_routes(text, section, vias):
    """Layers that each net of a NETS or SPECIALNETS section is routed on."""
    nets = {}
    unparsed = []
    for statement in def_statements(text, section):
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\S+)", statement)
        pieces = ROUTE_START.split(statement)[1:]
        layers = set()
        for piece in pieces:
            piece = re.sub(r"\+ (?:SHAPE|MASK|STYLE) \S+", " ", piece).split("+")[0]
            piece = re.sub(r"\([^)]*\)", " ", piece)
            words = re.sub(r"\b(?:TAPERRULE|MASK) \S+", " ", piece).split()
            if not words:
                unparsed.append(f"{name} has an empty wire")
                continue
            layers.add(words[0])
            for word in words[1:]:
                if word in vias:
                    layers |= vias[word]
                elif word not in ROUTE_WORDS and not re.fullmatch(r"-?\d+", word):
                    unparsed.append(f"{name} names {word}")
        nets[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "routed": bool(pieces)}
    return nets, unparsed


def orient_box(box, orient):
    x0, y0, x1, y1 = box
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


def read_supply_ports(text, units):
    """Shapes of the supply ports, None for a port that cannot be read."""
    ports = {}
    for statement in def_statements(text, "PINS"):
        use = re.search(r"\+ USE (\S+)", statement)
        if not use or use.group(1) not in SUPPLY_USES:
            continue
        name = unescape(statement.split()[1])
        chunks = statement.split("+ PORT")
        chunks = chunks[1:] if len(chunks) > 1 else chunks
        ports[name] = []
        for chunk in chunks:
            layer = re.search(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", chunk)
            if not layer or not place:
                ports[name].append(None)
                continue
            x, y = int(place.group(1)), int(place.group(2))
            box = orient_box(tuple(int(v) for v in layer.groups()[1:]), place.group(3))
            ports[name].append((layer.group(1), tuple(v / units for v in
                                (x + box[0], y + box[1], x + box[2], y + box[3]))))
    return ports


# ----------------------------------------------------------------------------
# Top checks
# ----------------------------------------------------------------------------

def check_partitions(report, design, size):
    parts = {n: c for n, c in design["components"].items() if c["master"] == PART_CELL}
    unplaced = sorted(n for n, c in parts.items() if c["x"] is None)
    report.check("partitions", sorted(parts) == PARTITIONS and not unplaced,
                 f"{', '.join(sorted(parts)) or 'none'}" + (f", {unplaced[0]} unplaced" if unplaced else ""))
    if sorted(parts) != PARTITIONS or unplaced:
        return None
    boxes = {n: box_of(c, {PART_CELL: {"size": size}}) for n, c in parts.items()}
    die = design["die"]

    order = sorted(PARTITIONS, key=lambda n: boxes[n][0])
    report.check("west to east", order == PARTITIONS, ", ".join(order))

    orients = sorted({c["orient"] for c in parts.values()})
    report.check("orientation", orients == [PART_ORIENT], f"{', '.join(orients)}, expected {PART_ORIENT} for all")

    bottoms = sorted({round(b[1], 3) for b in boxes.values()})
    south = bottoms[0] - die[1]
    north = die[3] - max(b[3] for b in boxes.values())
    report.check("south row", len(bottoms) == 1 and south < north,
                 f"partitions at y {', '.join(f'{y:.2f}' for y in bottoms)}, "
                 f"{south:.2f} um above the south edge, {north:.2f} um below the north edge")

    widths = []
    wrong = []
    for west, east in zip(order, order[1:]):
        width = boxes[east][0] - boxes[west][2]
        widths.append(width)
        if not 0 <= width <= CHANNEL_LIMIT:
            wrong.append(f"{west} to {east} {width:.2f} um")
    report.check("channels", not wrong,
                 f"{', '.join(f'{w:.2f}' for w in widths)} um, limit {CHANNEL_LIMIT:g} um"
                 + (f", {wrong[0]} is out of range" if wrong else ""))

    # The side margins face the neighbouring blocks and are held to the channel limit too
    margins = {"west": boxes[order[0]][0] - die[0], "east": die[2] - boxes[order[-1]][2]}
    wrong = [f"{side} {width:.2f} um" for side, width in margins.items() if not 0 <= width <= CHANNEL_LIMIT]
    report.check("side margins", not wrong,
                 f"west {margins['west']:.2f} um, east {margins['east']:.2f} um, limit {CHANNEL_LIMIT:g} um"
                 + (f", {wrong[0]} is out of range" if wrong else ""))
    return boxes


def expand_ports(widths):
    names = []
    for base, width in widths.items():
        names += [f"{base}[{bit}]" for bit in range(width)] if width else [base]
    return names


def pin_edge(pin, die):
    if pin["y"] - die[1] < 1.0:
        return "south"
    if die[3] - pin["y"] < 1.0:
        return "north"
    if pin["x"] - die[0] < 1.0:
        return "west"
    if die[2] - pin["x"] < 1.0:
        return "east"
    return "inside"


def pixel_target(name, widths, boxes, part_pins):
    """x of the partition pin that a pixel port feeds, straight above it."""
    base, bit = re.fullmatch(r"(\w+)\[(\d+)\]", name).groups()
    share = widths[base] // len(PARTITIONS)
    part = PARTITIONS[int(bit) // share]
    local = f"{base}[{int(bit) % share}]"
    if local not in part_pins:
        return part, None
    box = part_pins[local][1]
    return part, boxes[part][0] + (box[0] + box[2]) / 2


def check_top_pins(report, design, widths, boxes, part_pins):
    die = design["die"]
    pins = {n: p for n, p in design["pins"].items() if n not in ("VDD", "VSS")}
    expected = set(expand_ports(widths))
    missing = sorted(expected - set(pins))
    extra = sorted(set(pins) - expected)
    groups = {}
    for name in sorted(pins):
        group = next((g for g in PORT_GROUPS if port_matches(name, g[1])), None)
        if group is None:
            extra.append(f"{name} (no edge)")
        else:
            groups.setdefault(group[0], []).append(name)
    report.check("port list", not missing and not extra,
                 f"{len(pins)} signal pins, {len(expected)} ports in the RTL"
                 + (f", {missing[0]} missing" if missing else "") + (f", {extra[0]} unlisted" if extra else ""))

    unplaced = sorted(n for n, p in pins.items() if p["x"] is None)
    if unplaced:
        report.check("pins placed", False, f"{len(unplaced)} unplaced, such as {unplaced[0]}")
        return

    pixel_x = [pins[n]["x"] for n in groups.get("pixels", [])]
    pixel_west = min(pixel_x) if pixel_x else die[0]
    for label, _, edge, rule in PORT_GROUPS:
        names = groups.get(label, [])
        wrong = []
        for name in names:
            pin = pins[name]
            x = pin["x"]
            found = pin_edge(pin, die)
            if found != edge:
                wrong.append(f"{name} on the {found} edge")
            elif rule == "corner" and x - die[0] > CORNER_REACH:
                wrong.append(f"{name} {x - die[0]:.2f} um from the west corner")
            elif rule == "west of pixels" and x >= pixel_west:
                wrong.append(f"{name} at x {x:.2f}, east of the first pixel port")
            elif rule == "under partition":
                part, target = pixel_target(name, widths, boxes, part_pins)
                if target is None:
                    wrong.append(f"{name} has no pin on {part}")
                elif abs(x - target) > PIN_ALIGN:
                    wrong.append(f"{name} at x {x:.2f}, its pin on {part} at {target:.2f}")
            elif rule == "middle channel" and not boxes["u_part1"][2] < x < boxes["u_part2"][0]:
                wrong.append(f"{name} at x {x:.2f}, outside the channel between u_part1 and u_part2")
            elif rule == "centre" and not boxes["u_part1"][0] <= x <= boxes["u_part2"][2]:
                wrong.append(f"{name} at x {x:.2f}, outside u_part1 and u_part2")
            elif rule == "west end" and x > boxes["u_part0"][2]:
                wrong.append(f"{name} at x {x:.2f}, east of u_part0")
            elif rule == "east end" and x < boxes["u_part3"][0]:
                wrong.append(f"{name} at x {x:.2f}, west of u_part3")
        where = f"{edge} edge" + (f", {RULE_TEXT[rule]}" if rule else "")
        report.check(f"pins {label}", bool(names) and not wrong,
                     f"{len(names)} on the {where}" + (f", {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))

    allowed = LAYERS[:LAYERS.index(TOP_SIGNAL_LAYER) + 1]
    above = sorted(n for n, p in pins.items() if p["layer"] not in allowed)
    report.check("pin layers", not above,
                 f"{len(pins)} signal pins on {', '.join(sorted({p['layer'] for p in pins.values()}))}"
                 + (f", {above[0]} on {pins[above[0]]['layer']}" if above else ""))


def check_taps(report, design, ports, settings, boxes, sources, taps_path, signoff=TOP_SIGNOFF):
    die = design["die"]
    band = float(settings["bus_edge"]) + 2 * float(settings["bus_width"]) + float(settings["bus_gap"])
    part_top = max(b[3] for b in boxes.values()) if boxes else die[1]
    width = die[2] - die[0]
    centres = {}
    wrong = []
    for net in ("VDD", "VSS"):
        shapes = ports.get(net, [])
        if len(shapes) != TAP_COUNT:
            wrong.append(f"{net} has {len(shapes)} taps")
        if None in shapes:
            wrong.append(f"{net} has a port that cannot be read")
            continue
        for layer, box in shapes:
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            centres.setdefault(net, []).append((layer, round(x, 3), round(y, 3)))
            if layer != TAP_LAYER:
                wrong.append(f"{net} tap at x {x:.2f} on {layer}")
            if box[1] < die[3] - band - 0.01 or box[3] > die[3] + 0.01 or box[1] < part_top:
                wrong.append(f"{net} tap at ({x:.2f}, {y:.2f}) off the north bus band")
        xs = sorted(c[1] for c in centres.get(net, []))
        for index, x in enumerate(xs):
            if not width * index / len(xs) <= x - die[0] <= width * (index + 1) / len(xs):
                wrong.append(f"{net} tap at x {x:.2f} outside its share of the edge")
    report.check("supply taps", not wrong,
                 f"{', '.join(f'{n} {len(c)}' for n, c in centres.items())} on {TAP_LAYER}, "
                 f"within {band:g} um of the north edge" + (f", {wrong[0]}" if wrong else ""))

    # The chip's core ring joins the taps from outside the north edge on the
    # same layer, so no shape of the other rail may lie between a tap and
    # the edge. Only the bus edge margin is left free there.
    reach = float(settings["bus_edge"])
    enclosed = [f"{net} tap at x {(box[0] + box[2]) / 2:.2f} ends {die[3] - box[3]:.2f} um short of the edge"
                for net in ("VDD", "VSS") for item in ports.get(net, []) if item
                for layer, box in [item] if box[3] < die[3] - reach - 0.01]
    report.check("taps at the edge", not enclosed,
                 f"every tap within {reach:g} um of the north edge" if not enclosed
                 else f"{len(enclosed)} taps enclosed, such as {enclosed[0]}")

    def compare(label, listed, source):
        differ = []
        for net in ("VDD", "VSS"):
            built = set(centres.get(net, []))
            given = {(layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in listed.get(net, [])}
            differ += [f"{net} tap on {layer} at ({x:.2f}, {y:.2f}) is not in {source}"
                       for layer, x, y in sorted(built - given)]
            differ += [f"{net} tap on {layer} at ({x:.2f}, {y:.2f}) in {source} is not in the DEF"
                       for layer, x, y in sorted(given - built)]
        report.check(label, not differ, f"the DEF against {source}"
                     + (f", {len(differ)} differ, such as {differ[0]}" if differ else ", all match"))

    shown = signoff.relative_to(ROOT) if signoff.is_relative_to(ROOT) else signoff
    compare("tap sources", sources, f"{shown} [power]")
    if taps_path:
        listed = {}
        for line in Path(taps_path).read_text().splitlines():
            words = line.split()
            if len(words) != 4:
                listed.setdefault("unparsed", []).append(line)
                continue
            listed.setdefault(words[0], []).append(words[1:])
        if "unparsed" in listed:
            report.check("tap list", False, f"cannot read {listed['unparsed'][0]!r} in {taps_path}")
        else:
            compare("tap list", listed, taps_path)


def check_wires(report, nets, special, unparsed):
    metals = LAYERS[:LAYERS.index(TOP_SIGNAL_LAYER) + 1]
    allowed = set(metals) | {cut for cut, above in CUT_ABOVE.items() if above in metals}
    report.check("wire syntax", not unparsed,
                 f"{len(nets)} nets read" + (f", {len(unparsed)} not understood, such as {unparsed[0]}" if unparsed else ""))

    routed = [n for n, net in nets.items() if net["routed"]]
    above = sorted(n for n in routed if nets[n]["layers"] - allowed)
    report.check("signal wires", routed and not above,
                 f"{len(routed)} of {len(nets)} nets routed, up to {TOP_SIGNAL_LAYER}"
                 + (f", {len(above)} above it, such as {above[0]} on "
                    f"{', '.join(sorted(nets[above[0]]['layers'] - allowed))}" if above else ""))

    wrong = sorted(n for n, net in special.items()
                   if net["use"] not in SUPPLY_USES and net["layers"] - allowed)
    report.check("special wires", not wrong,
                 f"{', '.join(sorted(special)) or 'none'}"
                 + (f", {wrong[0]} is a signal on {', '.join(sorted(special[wrong[0]]['layers'] - allowed))}"
                    if wrong else ""))


SPECIAL_PATH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\S+\s+)?"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_bus_wires(text, units, layer):
    """Horizontal special wires of each supply net on one layer, as
    (y0, y1, x0, x1) in um. Special wires end flush at their points."""
    wires = {}
    for statement in def_statements(text, "SPECIALNETS"):
        use = re.search(r"\+ USE (\S+)", statement)
        if not use or use.group(1) not in SUPPLY_USES:
            continue
        name = unescape(statement.split()[1])
        for found, width, x0, y0, x1, y1 in SPECIAL_PATH.findall(statement):
            x1, y1 = (x0 if x1 == "*" else x1), (y0 if y1 == "*" else y1)
            if found != layer or y0 != y1:
                continue
            half = int(width) / 2
            wires.setdefault(name, []).append(((int(y0) - half) / units, (int(y0) + half) / units,
                                               min(int(x0), int(x1)) / units, max(int(x0), int(x1)) / units))
    return wires


def check_buses(report, design, wires, settings):
    """Each supply net has one whole bus on the tap layer, from the bus edge
    margin at the west to that at the east, in one piece or in pieces that
    overlap or abut on one line."""
    die = design["die"]
    edge = float(settings["bus_edge"])
    west, east = die[0] + edge, die[2] - edge
    found, wrong = [], []
    for net in ("VDD", "VSS"):
        lines = {}
        for y0, y1, x0, x1 in wires.get(net, []):
            lines.setdefault((round(y0, 3), round(y1, 3)), []).append((x0, x1))
        best = None
        for (y0, y1), spans in lines.items():
            pieces = []
            for x0, x1 in sorted(spans):
                if pieces and x0 <= pieces[-1][1] + 1e-3:
                    pieces[-1][1] = max(pieces[-1][1], x1)
                else:
                    pieces.append([x0, x1])
            length = sum(x1 - x0 for x0, x1 in pieces)
            whole = any(x0 <= west + 1e-3 and x1 >= east - 1e-3 for x0, x1 in pieces)
            if best is None or (whole, length) > (best[0], best[1]):
                best = (whole, length, len(pieces), y0, y1)
        if best is None:
            wrong.append(f"{net} has no horizontal wire on {TAP_LAYER}")
        elif not best[0]:
            wrong.append(f"the {net} bus at y {best[3]:.2f} to {best[4]:.2f} is cut into {best[2]} pieces")
        else:
            found.append(f"{net} at y {best[3]:.2f} to {best[4]:.2f}")
    report.check("whole buses", not wrong,
                 f"{', '.join(found)}, from {west:.2f} to {east:.2f} um" if not wrong
                 else f"{len(wrong)} of 2 cut, such as {wrong[0]}")


def read_supply_boxes(text, layers):
    """Supply special wires on the given layers as boxes in DEF units, and
    the wires that are neither horizontal nor vertical."""
    boxes, unparsed = {layer: [] for layer in layers}, []
    for statement in def_statements(text, "SPECIALNETS"):
        use = re.search(r"\+ USE (\S+)", statement)
        if not use or use.group(1) not in SUPPLY_USES:
            continue
        for found, width, x0, y0, x1, y1 in SPECIAL_PATH.findall(statement):
            if found not in boxes:
                continue
            x0, y0 = int(x0), int(y0)
            x1, y1 = (x0 if x1 == "*" else int(x1)), (y0 if y1 == "*" else int(y1))
            half = int(width) // 2
            if y0 == y1:
                boxes[found].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            elif x0 == x1:
                boxes[found].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
            else:
                unparsed.append(f"{found} ({x0} {y0}) ({x1} {y1})")
    return boxes, unparsed


def solid_squares(boxes, side):
    """Places where a square wider than side fits inside the union of the
    boxes, one (x, y) corner for each connected group of such places."""
    if not boxes:
        return []
    xs = sorted({v for b in boxes for v in (b[0], b[2])})
    ys = sorted({v for b in boxes for v in (b[1], b[3])})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    covered = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    for x0, y0, x1, y1 in boxes:
        for i in range(column[x0], column[x1]):
            cells = covered[i]
            for j in range(row[y0], row[y1]):
                cells[j] = True

    # Uncovered cells below and left of each grid point
    holes = [[0] * len(ys) for _ in range(len(xs))]
    for i in range(1, len(xs)):
        for j in range(1, len(ys)):
            holes[i][j] = (holes[i - 1][j] + holes[i][j - 1] - holes[i - 1][j - 1]
                           + (not covered[i - 1][j - 1]))

    # A square that fits can slide west and south onto grid lines and still fit
    fits = set()
    for i, x in enumerate(xs[:-1]):
        east = bisect.bisect_left(xs, x + side)
        if east >= len(xs):
            break
        for j, y in enumerate(ys[:-1]):
            north = bisect.bisect_left(ys, y + side)
            if north >= len(ys):
                break
            if covered[i][j] and holes[east][north] - holes[i][north] - holes[east][j] + holes[i][j] == 0:
                fits.add((i, j))

    corners, seen = [], set()
    for start in sorted(fits):
        if start in seen:
            continue
        seen.add(start)
        corners.append((xs[start[0]], ys[start[1]]))
        stack = [start]
        while stack:
            i, j = stack.pop()
            for step in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if step in fits and step not in seen:
                    seen.add(step)
                    stack.append(step)
    return corners


def check_slits(report, boxes, unparsed, units):
    report.check("slit wires", not unparsed,
                 f"{sum(len(b) for b in boxes.values())} supply wires on {', '.join(SLIT_LAYERS)}"
                 + (f", {len(unparsed)} not understood, such as {unparsed[0]}" if unparsed else ""))
    side = round(SLIT_WIDTH * units) + 1
    for layer in SLIT_LAYERS:
        corners = solid_squares(boxes[layer], side)
        if not boxes[layer]:
            detail = f"no supply wire on {layer}"
        elif corners:
            x, y = corners[0]
            detail = (f"{len(corners)} places wider than {SLIT_WIDTH:g} um both ways, "
                      f"such as the square at ({x / units:.2f}, {y / units:.2f})")
        else:
            detail = f"no supply metal wider than {SLIT_WIDTH:g} um both ways in {len(boxes[layer])} wires"
        report.check(f"slits {layer}", bool(boxes[layer]) and not corners, detail)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_part(def_path):
    missing = [str(p) for p in [Path(def_path), SETTINGS["hist_part"], *LEFS] if not p.exists()]
    if missing:
        print(f"FAIL  cannot run, missing {', '.join(missing)}")
        return 1

    settings = read_settings(SETTINGS["hist_part"])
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


def check_top(def_path, routed, taps_path, signoff=TOP_SIGNOFF, whole_buses=False, slits=False):
    inputs = [Path(def_path), SETTINGS["hist_top"], TECH_LEF, PART_LEF, TOP_RTL, signoff]
    missing = [str(p) for p in inputs + ([Path(taps_path)] if taps_path else []) if not p.exists()]
    if missing:
        print(f"FAIL  cannot run, missing {', '.join(missing)}")
        return 1

    settings = read_settings(SETTINGS["hist_top"])
    widths = read_rtl_ports(TOP_RTL)
    size = read_lef_macros([PART_LEF]).get(PART_CELL, {}).get("size")
    part_pins = read_block_pins(PART_LEF, PART_CELL)
    sources = tomllib.loads(signoff.read_text()).get("power", {}).get("sources", {})
    problems = [text for text, bad in [
        (f"no size of {PART_CELL} in {PART_LEF}", size is None),
        (f"no pins of {PART_CELL} in {PART_LEF}", not part_pins),
        (f"no ports read from {TOP_RTL}", not widths),
        (f"no [power] sources in {signoff}", not sources),
    ] if bad]
    text = Path(def_path).read_text()
    sections = ["UNITS", "DIEAREA", "COMPONENTS", "PINS", "END DESIGN"] + (["NETS"] if routed else []) \
        + (["SPECIALNETS"] if routed or whole_buses or slits else [])
    absent = [name for name in sections if not re.search(rf"^{name}\b", text, re.M)]
    if absent:
        problems.append(f"the DEF has no {absent[0]} line")
    try:
        design = read_def(def_path, text)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        ports = read_supply_ports(text, units)
        buses = read_bus_wires(text, units, TAP_LAYER) if whole_buses else {}
        slit_boxes, slit_unparsed = read_supply_boxes(text, SLIT_LAYERS) if slits else ({}, [])
    except (AttributeError, IndexError, KeyError, ValueError) as error:
        problems.append(f"the DEF cannot be read ({type(error).__name__}: {error})")
    if problems:
        print(f"FAIL  cannot run, {problems[0]}")
        return 1

    report = Report()
    boxes = check_partitions(report, design, size)
    if boxes:
        check_top_pins(report, design, widths, boxes, part_pins)
    check_taps(report, design, ports, settings, boxes or {}, sources, taps_path, signoff)
    if whole_buses:
        check_buses(report, design, buses, settings)
    if slits:
        check_slits(report, slit_boxes, slit_unparsed, units)
    if routed:
        vias = read_via_layers(TECH_LEF, text)
        nets, unparsed = read_routes(text, "NETS", vias)
        special, unparsed_special = read_routes(text, "SPECIALNETS", vias)
        check_wires(report, nets, special, unparsed + unparsed_special)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Check a layout against its floorplan targets.")
    parser.add_argument("level", help="hist_part or hist_top")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--routed", action="store_true", help="check the signal wires as well (hist_top)")
    parser.add_argument("--taps", help="tap list of the power grid stage to compare with (hist_top)")
    parser.add_argument("--signoff", type=Path, default=TOP_SIGNOFF,
                        help="sign-off configuration whose [power] sources the taps must match (hist_top)")
    parser.add_argument("--whole-buses", action="store_true",
                        help="each supply net needs one uncut TopMetal2 bus across the die (hist_top)")
    parser.add_argument("--slits", action="store_true",
                        help="no supply metal on the top metals wider than 30 um both ways (hist_top)")
    args = parser.parse_args()
    if args.level not in SETTINGS:
        print(f"FAIL  no floorplan targets for {args.level}")
        return 1
    if args.level == "hist_part":
        if args.routed or args.taps:
            print("FAIL  --routed and --taps apply to hist_top only")
            return 1
        if args.signoff != TOP_SIGNOFF or args.whole_buses or args.slits:
            print("FAIL  --signoff, --whole-buses and --slits apply to hist_top only")
            return 1
        return check_part(args.def_file)
    return check_top(args.def_file, args.routed, args.taps, args.signoff.resolve(), args.whole_buses, args.slits)


if __name__ == "__main__":
    sys.exit(main())
