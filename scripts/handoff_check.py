#!/usr/bin/env python3
# ============================================================================
# handoff_check.py: hand-off views read back against the layout
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def need(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"missing or empty input {path}")
    return Path(path)


def report(name, failures, summary):
    if failures:
        for line in failures[:20]:
            print(f"  {line}")
        if len(failures) > 20:
            print(f"  ... and {len(failures) - 20} more")
        print(f"handoff_check: {name} FAIL, {len(failures)} mismatches; {summary}")
        return 1
    print(f"handoff_check: {name} PASS, {summary}")
    return 0


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Def:
    def __init__(self, path):
        text = need(path).read_text()
        found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not found:
            raise Failure(f"{path} has no UNITS")
        self.dbu = int(found.group(1))
        found = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
        if not found:
            raise Failure(f"{path} has no DIEAREA")
        points = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", found.group(1))]
        if len(points) != 2:
            raise Failure(f"{path}: the die is no rectangle")
        self.die = (*points[0], *points[1])
        self.pins = self.read_pins(self.section(text, "PINS", path), path)
        self.routed = set()
        for name in ("NETS", "SPECIALNETS"):
            body = self.section(text, name, path, required=False)
            self.routed |= set(re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON)\s+([A-Za-z]\w*)", body))

    @staticmethod
    def section(text, name, path, required=True):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not found:
            if required:
                raise Failure(f"{path} has no {name} section")
            return ""
        return found.group(1)

    # {name: {"direction", "use", "shapes": {(layer, x1, y1, x2, y2)}}}
    @staticmethod
    def read_pins(body, path):
        pins = {}
        for entry in body.split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-":
                raise Failure(f"{path}: unreadable pin entry '{' '.join(words[:6])}'")
            pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
            pending = []
            at = 2
            while at < len(words):
                word = words[at]
                if word == "+" or word == "PORT" or word == "SPECIAL":
                    at += 1
                elif word in ("NET", "DIRECTION", "USE"):
                    if word != "NET":
                        pin[word.lower()] = words[at + 1]
                    at += 2
                elif word == "LAYER":
                    layer = words[at + 1]
                    at += 2
                    if words[at] == "MASK" or words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                        at += 2
                    x1, y1, x2, y2 = (int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6]))
                    pending.append((layer, x1, y1, x2, y2))
                    at += 8
                elif word in ("FIXED", "PLACED", "COVER"):
                    x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                    if orient != "N":
                        raise Failure(f"{path}: pin {words[1]} has orientation {orient}, which is not read here")
                    for layer, x1, y1, x2, y2 in pending:
                        pin["shapes"].add((layer, x + x1, y + y1, x + x2, y + y2))
                    pending = []
                    at += 6
                else:
                    raise Failure(f"{path}: pin {words[1]}: unread word {word}")
            if pending:
                raise Failure(f"{path}: pin {words[1]} has shapes without a placement")
            pins[words[1]] = pin
        return pins


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self, path, cell=None):
        self.macros = {}
        statements = []
        for line in need(path).read_text().splitlines():
            line = line.split("#", 1)[0]
            statements += [part.split() for part in line.split(";") if part.strip()]
        macro = None
        pin = None
        section = None
        layer = None
        for words in statements:
            key = words[0]
            if key == "MACRO":
                macro = {"size": None, "pins": {}, "obs": defaultdict(list)}
                self.macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER":
                layer = words[1]
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "RECT":
                numbers = [float(word) for word in words[1:] if not word.isalpha()]
                x1, y1, x2, y2 = numbers[-4:]
                box = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if section == "pin":
                    pin["shapes"].add(box)
                elif section == "obs":
                    macro["obs"][layer].append(box[1:])
            elif key == "POLYGON":
                raise Failure(f"{path}: polygons are not read here")
            elif key == "END" and len(words) > 1:
                if words[1] in macro["pins"]:
                    section = None
                elif words[1] in self.macros:
                    macro = None
        if cell is not None and cell not in self.macros:
            raise Failure(f"{path} holds no macro {cell}")

    def layers(self):
        used = set()
        for macro in self.macros.values():
            used |= set(macro["obs"])
            for pin in macro["pins"].values():
                used |= {shape[0] for shape in pin["shapes"]}
        return used


def layer_map(path):
    pins, labels = {}, {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif "PIN" in words[1].split(","):
            pins[words[0]] = (int(words[2]), int(words[3]))
    if not pins or not labels:
        raise Failure(f"{path} gives no pin or label layers")
    return pins, labels


# ----------------------------------------------------------------------------
# Abstract and timing view
# ----------------------------------------------------------------------------

def check_views(args):
    layout = Def(args.def_file)
    lef = Lef(args.lef, args.cell)
    macro = lef.macros[args.cell]
    dbu = layout.dbu
    failures = []

    # Outline and pins against the database
    width = (layout.die[2] - layout.die[0]) / dbu
    height = (layout.die[3] - layout.die[1]) / dbu
    if layout.die[:2] != (0, 0) or macro["size"] is None or \
            not (math.isclose(macro["size"][0], width) and math.isclose(macro["size"][1], height)):
        failures.append(f"size {macro['size']} against the die {layout.die}")

    def in_dbu(shapes):
        return {(layer, *(round(value * dbu) for value in box)) for layer, *box in shapes}

    for name in sorted(set(layout.pins) | set(macro["pins"])):
        placed = layout.pins.get(name)
        drawn = macro["pins"].get(name)
        if placed is None or drawn is None:
            failures.append(f"pin {name} is {'only in the LEF' if placed is None else 'missing from the LEF'}")
            continue
        for key in ("direction", "use"):
            if placed[key] != drawn[key]:
                failures.append(f"pin {name}: {key} {drawn[key]} in the LEF, {placed[key]} in the DEF")
        if in_dbu(drawn["shapes"]) != placed["shapes"]:
            in_um = sorted((layer, *(value / dbu for value in box)) for layer, *box in placed["shapes"])
            failures.append(f"pin {name}: shapes {sorted(drawn['shapes'])[:2]} in the LEF, {in_um[:2]} in the DEF")
        if placed["use"] == "SIGNAL":
            x1, y1, x2, y2 = layout.die
            for _, a, b, c, d in placed["shapes"]:
                if not (a == x1 or b == y1 or c == x2 or d == y2):
                    failures.append(f"pin {name} is not on an edge of the die")
    signal = sorted(name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL")
    supply = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    if not signal or not supply:
        failures.append(f"the LEF has {len(signal)} signal and {len(supply)} supply pins")

    # Supply taps, at the centres that the grid stage wrote
    taps = 0
    if args.taps:
        for line in need(args.taps).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            net, layer, x, y = words[0], words[1], float(words[2]), float(words[3])
            taps += 1
            centres = [shape for shape in macro["pins"].get(net, {"shapes": ()})["shapes"]
                       if shape[0] == layer and math.isclose((shape[1] + shape[3]) / 2, x, abs_tol=1e-3)
                       and math.isclose((shape[2] + shape[4]) / 2, y, abs_tol=1e-3)]
            if len(centres) != 1:
                failures.append(f"tap {net} {layer} ({x}, {y}) matches {len(centres)} shapes of pin {net}")
        shapes = sum(len(macro["pins"][name]["shapes"]) for name in supply)
        if shapes != taps:
            failures.append(f"the supply pins have {shapes} shapes for {taps} taps")

    # Obstructions on every routing layer that the layout or its cells use.
    # The map gives a label layer to each routing layer and to no cut layer.
    _, label_layers = layer_map(args.layer_map)
    used = layout.routed | set().union(*(Lef(path).layers() for path in args.inner_lef))
    missing = sorted((used & set(label_layers)) - set(macro["obs"]))
    if missing:
        failures.append(f"no obstruction on {' '.join(missing)}")

    # The timer's reading of the views
    log = need(args.timer_log).read_text()
    lines = [line.split()[1:] for line in log.splitlines() if line.startswith("readback ")]
    if ["done"] not in lines:
        raise Failure(f"{args.timer_log} has no end of the read-back")
    instance = [words for words in lines if words[0] == "instance"]
    if instance != [["instance", "u_block", args.cell, args.cell]]:
        failures.append(f"the probe's instance is linked as {instance}")
    lib_pins = {words[1]: words[2] for words in lines if words[0] == "lib_pin"}
    for name in signal:
        direction = macro["pins"][name]["direction"].lower()
        if lib_pins.get(name) != direction:
            failures.append(f"pin {name}: {direction} in the LEF, {lib_pins.get(name)} in the Liberty")
    for name in sorted(set(lib_pins) - set(signal)):
        failures.append(f"Liberty pin {name} is not in the LEF")
    ports = {words[1]: int(words[3]) for words in lines if words[0] == "port"}
    if sorted(ports) != signal:
        failures.append(f"the probe has {len(ports)} ports for {len(signal)} signal pins")
    unarced = sorted(name for name, count in ports.items() if count == 0)
    if unarced != sorted(args.no_arcs):
        failures.append(f"ports without arcs: {' '.join(unarced) or 'none'}, "
                        f"expected {' '.join(sorted(args.no_arcs)) or 'none'}")

    # Named arcs: slow and fast delays, each min:max
    arcs = []
    current = None
    for line in log.splitlines():
        found = re.match(r"readback arc (\S+) (\S+) \| (.*)$", line)
        if not found:
            continue
        body = found.group(3)
        head = re.match(r"\S+ -> \S+ (.+)$", body.strip())
        values = re.match(r"\s*(\S) -> (\S) (-?[\d.]+):(-?[\d.]+):(-?[\d.]+):(-?[\d.]+)$", body)
        if values:
            if current is None:
                raise Failure(f"{args.timer_log}: delays before an arc: {line}")
            slow, fast = float(values.group(4)), float(values.group(6))
            arcs.append((found.group(1), found.group(2), current, values.group(1) + values.group(2), slow, fast))
        elif head:
            current = head.group(1)
        else:
            raise Failure(f"{args.timer_log}: unread line: {line}")
    named = len(args.arcs) // 2
    seen = {(arc[0], arc[1]) for arc in arcs}
    for from_pin, to_pin in zip(args.arcs[::2], args.arcs[1::2]):
        if (from_pin, to_pin) not in seen:
            failures.append(f"no arc from {from_pin} to {to_pin}")
    for from_pin, to_pin, role, edges, slow, fast in arcs:
        print(f"  arc {from_pin} -> {to_pin} {role} {edges}: slow {slow:.3f} ns, fast {fast:.3f} ns")
        if "Clk to Q" in role and not fast < args.fast_ratio * slow:
            failures.append(f"{from_pin} -> {to_pin}: the fast view's delay {fast} ns is not below "
                            f"{args.fast_ratio} of the slow {slow} ns")

    return report("views", failures,
                  f"{args.cell} {width:g} x {height:g} um, {len(signal)} signal pins, supply "
                  f"{' '.join(supply)} with {sum(len(macro['pins'][n]['shapes']) for n in supply)} shapes"
                  f"{f' ({taps} taps)' if args.taps else ''}, obstructions on {len(macro['obs'])} layers, "
                  f"{len(lib_pins)} Liberty pins, {named} named arcs")


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def check_gds(args):
    import klayout.db as kdb

    layout = Def(args.def_file)
    pin_layers, label_layers = layer_map(args.layer_map)
    gds = kdb.Layout()
    gds.read(str(need(args.gds)))
    failures = []

    tops = [cell.name for cell in gds.top_cells()]
    if tops != [args.cell]:
        raise Failure(f"{args.gds} has the top cells {tops}, not {args.cell}")
    top = gds.cell(args.cell)
    scale = layout.dbu * gds.dbu
    box = top.bbox()
    outline = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
    if outline != layout.die:
        failures.append(f"cell box {outline} against the die {layout.die}")

    # Labels and pin shapes of the top cell itself, by layer
    texts = defaultdict(list)
    boxes = defaultdict(set)
    for layer_index in gds.layer_indexes():
        info = gds.get_info(layer_index)
        key = (info.layer, info.datatype)
        for shape in top.shapes(layer_index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                texts[key].append((shape.text_string, round(point.x * scale), round(point.y * scale)))
            elif shape.is_box() or shape.is_polygon():
                region = shape.bbox()
                boxes[key].add(tuple(round(value * scale)
                                     for value in (region.left, region.bottom, region.right, region.top)))

    # Every shape of a pin is drawn, every pin carries its name on one of its
    # shapes, and every label lies on a shape of the pin that it names
    expected = 0
    labelled = set()
    for name, pin in sorted(layout.pins.items()):
        for layer, x1, y1, x2, y2 in sorted(pin["shapes"]):
            expected += 1
            if layer not in pin_layers or layer not in label_layers:
                failures.append(f"pin {name}: layer {layer} has no GDS pin or label layer")
                continue
            if (x1, y1, x2, y2) not in boxes[pin_layers[layer]]:
                failures.append(f"pin {name}: no {layer} pin shape at {(x1, y1, x2, y2)}")
            if any(text == name and x1 <= x <= x2 and y1 <= y <= y2 for text, x, y in texts[label_layers[layer]]):
                labelled.add(name)
    for name in sorted(set(layout.pins) - labelled):
        failures.append(f"pin {name} has no label on its shapes")
    labels = 0
    for layer, key in label_layers.items():
        for text, x, y in texts[key]:
            labels += 1
            shapes = layout.pins.get(text, {"shapes": ()})["shapes"]
            if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in shapes):
                failures.append(f"label {text} on {layer} at ({x}, {y}) lies on no shape of a pin of that name")

    width, height = (layout.die[2] - layout.die[0]) / layout.dbu, (layout.die[3] - layout.die[1]) / layout.dbu
    return report("gds", failures,
                  f"{args.cell} {width:g} x {height:g} um, {len(layout.pins)} pins with {expected} shapes, "
                  f"{labels} labels on {len(labelled)} pins")


# ----------------------------------------------------------------------------
# Resolved constraints and activity
# ----------------------------------------------------------------------------

def slack_lines(path):
    text = need(path).read_text()
    lines = re.findall(r"^readback_sdc (.+)$", text, re.M)
    totals = [line.split() for line in lines if line.startswith("setup ")]
    ports = {line.split()[1]: line.split()[2:] for line in lines if line.startswith("port ")}
    if len(totals) != 1 or not ports:
        raise Failure(f"{path} holds {len(totals)} slack summaries and {len(ports)} port slacks")
    return totals[0], ports, text


# "core_clk:8.0,ring_clk:50.0" -> {"core_clk": 8.0, "ring_clk": 50.0}
def clock_periods(text, where):
    periods = {}
    for item in text.split(","):
        name, _, value = item.partition(":")
        try:
            periods[name] = float(value)
        except ValueError:
            raise Failure(f"{where}: unreadable clock period '{item}'")
    return periods


def written_periods(path):
    periods = {}
    for line in need(path).read_text().splitlines():
        if not line.startswith("create_clock"):
            continue
        words = line.split()
        if "-name" not in words or "-period" not in words:
            raise Failure(f"{path}: unread clock '{line}'")
        name = words[words.index("-name") + 1]
        periods[name] = float(words[words.index("-period") + 1])
    return periods


def period_mismatch(found, expected):
    if sorted(found) != sorted(expected):
        return True
    return any(not math.isclose(found[name], expected[name], abs_tol=1e-4) for name in expected)


def check_sdc(args):
    failures = []
    rows = []
    pairs = len(args.source_log)
    if len(args.resolved_log) != pairs or (args.clocks and len(args.clocks) != pairs) or \
            (args.resolved_sdc and len(args.resolved_sdc) != pairs):
        raise Failure("the source logs, resolved logs, clocks and resolved files do not pair up")
    for at, (source, resolved) in enumerate(zip(args.source_log, args.resolved_log)):
        expected, expected_ports, _ = slack_lines(source)
        written, written_ports, text = slack_lines(resolved)
        name = Path(resolved).stem
        row = f"{name}: setup {written[1]} ns, hold {written[4]} ns, {len(written_ports)} port slacks"

        # Clock periods in the timer's reading of both files and in the
        # resolved file's own text
        if args.clocks:
            periods = clock_periods(args.clocks[at], "--clocks")
            for label, log_words in (("source", expected), ("resolved", written)):
                if len(log_words) < 2 or log_words[-2] != "clocks":
                    raise Failure(f"the {label} log of {name} gives no clock periods")
                timed = clock_periods(log_words[-1], f"{label} log of {name}")
                if period_mismatch(timed, periods):
                    failures.append(f"{name}: the {label} constraints time the clocks at {log_words[-1]}, "
                                    f"not {args.clocks[at]}")
            if args.resolved_sdc:
                drawn = written_periods(args.resolved_sdc[at])
                if period_mismatch(drawn, periods):
                    failures.append(f"{args.resolved_sdc[at]} creates the clocks "
                                    f"{','.join(f'{key}:{value:g}' for key, value in sorted(drawn.items()))}, "
                                    f"not {args.clocks[at]}")
            row += ", clocks " + ", ".join(f"{key} {value:g} ns" for key, value in timed.items())

        unmatched = re.findall(args.unmatched, text, re.M) if args.unmatched else []
        if unmatched:
            failures.append(f"{resolved}: {len(unmatched)} constraints match nothing")
        if expected != written:
            failures.append(f"{name}: {' '.join(written)} against {' '.join(expected)} from the source")
        for port in sorted(set(expected_ports) | set(written_ports)):
            if expected_ports.get(port) != written_ports.get(port):
                failures.append(f"{name}: port {port} slack {written_ports.get(port)} against "
                                f"{expected_ports.get(port)} from the source")
        rows.append(row)
    if not rows:
        raise Failure("no source and resolved logs")
    return report("sdc", failures, "; ".join(rows))


# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The clock nets of a SAIF's outer scope: the header, the scope's path and
# {net: {state: count}}. Only the lines up to that scope's nets are read.
def saif_clocks(path):
    header = {}
    scope = []
    nets = {}
    with open(need(path)) as saif:
        lines = iter(saif)
        for line in lines:
            line = line.strip()
            found = re.match(r"^\((DURATION|TIMESCALE) ([^)]*?)\s*\)$", line)
            if found:
                header[found.group(1)] = found.group(2)
            elif line.startswith("(INSTANCE "):
                scope.append(line.split(None, 1)[1])
            elif line == "(NET":
                break
        else:
            raise Failure(f"{path} has no nets")
        for line in lines:
            line = line.strip()
            if line == ")":
                break
            found = re.match(r"^\((\S+) ((?:\((?:T0|T1|TX|TZ|TB|TC|IG) \d+\) ?)+)\)$", line)
            if not found:
                raise Failure(f"{path}: unread net '{line[:80]}'")
            nets[found.group(1)] = {state: int(value) for state, value in
                                    re.findall(r"\((\w+) (\d+)\)", found.group(2))}
    scale = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", header.get("TIMESCALE", ""))
    if not scale or not header.get("DURATION", "").isdigit():
        raise Failure(f"{path}: unread TIMESCALE or DURATION {header}")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    tick_ns = int(scale.group(1)) * units[scale.group(2)]
    return int(header["DURATION"]) * tick_ns, "/".join(scope), nets


def check_activity(args):
    failures = []
    rows = []
    clocks = {}
    for item in args.clock:
        name, _, value = item.partition("=")
        clocks[name] = float(value)
    windows = set()

    # A clock net toggles twice a period, so its period is twice the window
    # over its toggle count
    for path in args.saif:
        window_ns, scope, nets = saif_clocks(path)
        windows.add(window_ns)
        found = []
        for name, period in clocks.items():
            toggles = nets.get(name, {}).get("TC", 0)
            if toggles == 0:
                failures.append(f"{path}: clock {name} does not toggle at {scope}")
                continue
            measured = 2 * window_ns / toggles
            found.append(f"{name} {measured:.3f} ns")
            if not math.isclose(measured, period, rel_tol=args.tolerance):
                failures.append(f"{path}: {name} runs at {measured:.3f} ns ({toggles} toggles in "
                                f"{window_ns:.1f} ns), not {period:g} ns")
        rows.append(f"{Path(path).name} at {scope}, window {window_ns:.1f} ns, {', '.join(found)}")
    if len(windows) > 1:
        spans = " ".join(f"{value:.1f}" for value in sorted(windows))
        failures.append(f"the files cover different windows: {spans} ns")

    # Every run of the bench was given the first clock's period
    first, period = next(iter(clocks.items()))
    for path in args.command:
        given = re.findall(r"\+period_ns=(\S+)", need(path).read_text())
        if len(given) != 1 or not math.isclose(float(given[0]), period, rel_tol=1e-9):
            failures.append(f"{path}: the bench ran with +period_ns {' '.join(given) or 'unset'}, "
                            f"not {period:g} for {first}")
    if args.command:
        rows.append(f"{len(args.command)} bench runs at +period_ns={period:g}")
    return report("activity", failures, "; ".join(rows))


def check_power(args):
    failures = []
    rows = []
    for label, log, result in zip(args.label, args.power_log, args.power_json):
        text = need(log).read_text()
        if not re.search(r"^activity_power done$", text, re.M):
            raise Failure(f"{log} has no end")
        counts = dict((key, int(value)) for key, value in
                      re.findall(r"^activity_power annotation (\w+)\s+(\d+)\s*$", text, re.M))
        if "unannotated" not in counts or len(counts) < 2:
            raise Failure(f"{log}: unread annotation counts {counts}")
        annotated = sum(value for key, value in counts.items() if key != "unannotated")
        share = annotated / (annotated + counts["unannotated"])
        if share < args.min_coverage:
            failures.append(f"{label}: activity on {100 * share:.1f}% of the pins")
        groups = json.loads(need(result).read_text())
        if "Total" not in groups:
            raise Failure(f"{result} has no total")
        total = groups["Total"]["total"] * 1e3
        rows.append(f"{label} {total:.2f} mW ({100 * share:.1f}% of pins from the SAIF)")
    return report("power", failures, "; ".join(rows))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back against the layout.")
    checks = parser.add_subparsers(dest="check", required=True)

    views = checks.add_parser("views", help="abstract and timing view against the DEF")
    views.add_argument("--cell", required=True)
    views.add_argument("--def", dest="def_file", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--timer-log", required=True)
    views.add_argument("--layer-map", required=True, help="layer map of the GDS, which names the routing layers")
    views.add_argument("--taps", help="supply taps: net, layer, x and y in um on each line")
    views.add_argument("--inner-lef", action="append", default=[], help="LEF of cells and blocks inside")
    views.add_argument("--no-arcs", nargs="*", default=[], help="ports that the timing view leaves without arcs")
    views.add_argument("--arcs", nargs="*", default=[], help="pairs of pins whose arcs the timer printed")
    views.add_argument("--fast-ratio", type=float, default=0.8,
                       help="bound on a fast clock-to-output arc as a share of the slow one; the kit's corners "
                            "give about 0.4, and a fast view written with the slow delays about 1")

    gds = checks.add_parser("gds", help="GDS outline, pin shapes and labels against the DEF")
    gds.add_argument("--cell", required=True)
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--gds", required=True)
    gds.add_argument("--layer-map", required=True)

    sdc = checks.add_parser("sdc", help="slack under resolved constraints against the source")
    sdc.add_argument("--source-log", action="append", required=True)
    sdc.add_argument("--resolved-log", action="append", required=True)
    sdc.add_argument("--unmatched", help="regular expression of the timer's unmatched-constraint warnings")
    sdc.add_argument("--clocks", action="append", default=[],
                     help="periods that each pair must carry, as CLOCK:NS,CLOCK:NS in the order of the logs")
    sdc.add_argument("--resolved-sdc", action="append", default=[],
                     help="resolved constraints of each pair, whose create_clock lines must carry --clocks")

    activity = checks.add_parser("activity", help="clock periods of the workload activity")
    activity.add_argument("--saif", action="append", required=True)
    activity.add_argument("--clock", action="append", required=True, metavar="NET=NS",
                          help="clock net of each file's outer scope and its period; the first is the bench's")
    activity.add_argument("--command", action="append", default=[], help="simulator command of each run")
    activity.add_argument("--tolerance", type=float, default=0.005, help="relative tolerance on a period")

    power = checks.add_parser("power", help="annotation and total of the power reports")
    power.add_argument("--label", action="append", required=True)
    power.add_argument("--power-log", action="append", required=True)
    power.add_argument("--power-json", action="append", required=True)
    power.add_argument("--min-coverage", type=float, default=0.95)

    args = parser.parse_args()
    run = {"views": check_views, "gds": check_gds, "sdc": check_sdc, "activity": check_activity,
           "power": check_power}[args.check]
    try:
        return run(args)
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"handoff_check: {args.check} FAIL, cannot check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
