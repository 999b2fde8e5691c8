#!/usr/bin/env python3
# ============================================================================
# power_table.py: workload power by unit, class and register group
# ============================================================================

import argparse
import json
import os
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

SUM_TOLERANCE = 0.001
CLOCK_TOLERANCE = 0.01

# A group holds when its data changes in fewer than half of its clocked
# cycles while its clock runs at the full rate of its root. Its loads are
# unused when its valid is high in fewer than half of its clocked cycles.
HOLD_CHANGE = 0.5
EVERY_CYCLE = 0.99
UNUSED_DUTY = 0.5

CLASSES = ["flip-flops", "clock gates", "clock buffers", "logic", "SRAMs", "fill and antenna", "partition copies"]
UNIT_CLASSES = ["flip-flops", "clock gates", "clock buffers", "logic", "SRAMs"]
SHORT = {"flip-flops": "FF", "clock gates": "Gate", "clock buffers": "Tree", "logic": "Logic", "SRAMs": "SRAM"}

FLOP_CELL = re.compile(r"^sg13g2_(sdf|df|dl[hl])")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp")
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv)_")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
SRAM_CELL = re.compile(r"^RM_")
TREE_NAME = re.compile(r"^(clkbuf_|clkload)")

CLOCK_PINS = ("CLK", "GATE", "GATE_N")
BUFFER_OUTPUTS = ("X", "Y")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INDEX = re.compile(r"\[\d+\]")
TRAILING_INDEX = re.compile(r"(\[\d+\])+$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Run files
# ----------------------------------------------------------------------------

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_figures(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    needed = ["power_mw", "macro_power_mw", "period_core_clk_ns",
              "bench_workload_start_ns", "bench_workload_end_ns", "workload_ns"]
    missing = [name for name in needed if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    if "top" not in report:
        raise Failure(f"{path}: no top")
    window = figures["bench_workload_end_ns"] - figures["bench_workload_start_ns"]
    if abs(window - figures["workload_ns"]) > 1.0:
        raise Failure(f"{path}: the workload window spans {window} ns, and workload_ns is {figures['workload_ns']}")
    return report["top"], figures


def read_instances(run):
    path = Path(run) / "power/instances.tsv"
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}:1: header is not '{header}'")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        if fields[0] in instances:
            raise Failure(f"{path}:{number}: instance {fields[0]} given twice")
        instances[fields[0]] = (fields[1], power[3])
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_activity(run):
    path = Path(run) / "activity/activity.tcl"
    lines = read_text(path).splitlines()
    activity = {}
    number = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach "):
            break
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
    else:
        raise Failure(f"{path}: no block that applies the activity")

    # The applying block closes at the end of the file
    depth = 0
    for line in lines[number - 1:]:
        depth += line.count("{") - line.count("}")
    if depth != 0 or lines[-1] != "}":
        raise Failure(f"{path}: the applying block does not close at the end of the file")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_netlist(run):
    """Cells with their pin nets, and the input ports, of the exported netlist."""
    path = Path(run) / "layout/final.v"
    text = read_text(path)
    body_start = text.find(");")
    if not text.lstrip().startswith("module") or body_start < 0:
        raise Failure(f"{path}: no module header")
    cells = {}
    inputs = set()
    for statement in text[body_start + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith(("output", "inout", "wire", "assign")):
            continue
        if statement.startswith("input"):
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                raise Failure(f"{path}: unparsed port '{statement[:80]}'")
            if match.group(1) is None:
                inputs.add(match.group(3))
            else:
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                inputs.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unparsed statement '{statement[:80]}'")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)", connections):
            expression = pin.group(2).strip()
            if expression.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in expression[1:-1].split(",")]
            else:
                nets = [expression.lstrip("\\")] if expression else []
            pins[pin.group(1)] = nets
        if len(pins) != len(re.findall(r"(?:^|[\s,(])\.\w+\s*\(", connections)):
            raise Failure(f"{path}: unparsed pins of {name}")
        cells[name] = (cell, pins)
    if not cells:
        raise Failure(f"{path}: no cells")
    return cells, inputs


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(cells, inputs):
    """Label every clock net with its root port, the gate it is behind and its driver pin."""
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append((name, pin))

    def walk(root):
        labels = {root: (root, None, root)}
        tree = {}
        reaches = False
        pending = [root]
        while pending:
            net = pending.pop()
            root_port, gate, _ = labels[net]
            for name, pin in loads[net]:
                cell, pins = cells[name]
                if BUFFER_CELL.match(cell) and pin == "A":
                    tree[name] = labels[net]
                    for output in BUFFER_OUTPUTS:
                        for next_net in pins.get(output, []):
                            if next_net not in labels:
                                labels[next_net] = (root_port, gate, f"{name}.{output}")
                                pending.append(next_net)
                elif GATE_CELL.match(cell) and pin == "CLK":
                    for next_net in pins.get("GCLK", []):
                        if next_net not in labels:
                            labels[next_net] = (root_port, name, f"{name}.GCLK")
                            pending.append(next_net)
                elif FLOP_CELL.match(cell) and pin in CLOCK_PINS:
                    reaches = True
        return labels, tree, reaches

    labels = {}
    tree = {}
    for port in sorted(inputs):
        port_labels, port_tree, reaches = walk(port)
        if reaches:
            labels.update(port_labels)
            tree.update(port_tree)
    if not labels:
        raise Failure("no input port reaches a register clock pin")
    return labels, tree


def clock_pin(name, cell, pins):
    for pin in CLOCK_PINS:
        if pin in pins:
            return pin
    raise Failure(f"register {name} ({cell}) has no clock pin")


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def fold(component):
    return INDEX.sub("[*]", component)


def unit_of(name, own):
    parts = name.split(".")
    return fold(parts[0]) if len(parts) > 1 else own


def sub_unit_of(name, own):
    parts = name.split(".")[:-1]
    return ".".join(fold(part) for part in parts[:3]) if parts else own


def register_group(name):
    """Group name and copy of a register: bit index and cell suffix stripped, generate indices folded."""
    parts = name.split(".")
    leaf = parts[-1]
    if "$" in leaf:
        leaf = TRAILING_INDEX.sub("", leaf.split("$")[0])
    else:
        leaf = re.sub(r"_\d+$", "_*", TRAILING_INDEX.sub("", leaf))
    path = parts[:-1]
    copy = tuple(index for part in path for index in INDEX.findall(part))
    return ".".join([fold(part) for part in path] + [leaf]), copy


def load_enabled(name):
    """Whether synthesis kept a load enable of the register, as in $_DFFE_PP_ or $_SDFFCE_PP0P_."""
    leaf = name.split(".")[-1]
    return "$_" in leaf and leaf.split("$_")[1].split("_")[0].endswith("E")


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"))


# ----------------------------------------------------------------------------
# Groups file
# ----------------------------------------------------------------------------

def read_groups(path):
    lines = read_text(path).splitlines()
    header = "level\tgroup\tvalid\treason"
    rows = {}
    seen_header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if not seen_header:
            if line != header:
                raise Failure(f"{path}:{number}: column header is not '{header}'")
            seen_header = True
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise Failure(f"{path}:{number}: unparsed line '{line[:80]}'")
        key = (fields[0], fields[1])
        if key in rows:
            raise Failure(f"{path}:{number}: group {fields[1]} of {fields[0]} given twice")
        rows[key] = (fields[2], fields[3], number)
    if not rows:
        raise Failure(f"{path}: no groups")
    return rows


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, run, own, partition_top=None, partition_power=None):
        self.run = run
        self.own = own
        self.top, self.figures = read_figures(run)
        self.instances = read_instances(run)
        self.activity = read_activity(run)
        self.cells, self.inputs = read_netlist(run)
        self.labels, self.tree = trace_clocks(self.cells, self.inputs)
        self.partition_top = partition_top
        self.check_netlist()
        self.classify()
        self.check_sum(partition_power)
        self.core_rate = self.rate("core_clk")
        period_rate = 2.0 / (self.figures["period_core_clk_ns"] * 1e-9)
        if abs(self.core_rate - period_rate) > CLOCK_TOLERANCE * period_rate:
            raise Failure(f"{run}: core_clk toggles {self.core_rate:.4g}/s, "
                          f"and its period of {self.figures['period_core_clk_ns']} ns gives {period_rate:.4g}/s")
        self.collect_registers()

    def pin(self, key):
        if key not in self.activity:
            raise Failure(f"{self.run}/activity/activity.tcl: no activity of {key}")
        return self.activity[key]

    def rate(self, key):
        return self.pin(key)[0]

    def check_netlist(self):
        placed = {name for name, (cell, _) in self.instances.items() if not FILL_CELL.match(cell)}
        exported = {name for name, (cell, _) in self.cells.items() if not FILL_CELL.match(cell)}
        missing = sorted(placed - exported)
        extra = sorted(exported - placed)
        if missing or extra:
            parts = [f"{len(names)} instances {what}, such as {names[0]}"
                     for names, what in ((missing, "missing"), (extra, "extra")) if names]
            raise Failure(f"{self.run}/layout/final.v is not the netlist of the power table: {'; '.join(parts)}")
        for name in placed:
            if self.cells[name][0] != self.instances[name][0]:
                raise Failure(f"{self.run}: {name} is {self.instances[name][0]} in the power table "
                              f"and {self.cells[name][0]} in the netlist")

    def classify(self):
        self.classes = {}
        for name, (cell, _) in self.instances.items():
            if cell == self.partition_top:
                kind = "partition copies"
            elif SRAM_CELL.match(cell):
                kind = "SRAMs"
            elif FILL_CELL.match(cell):
                kind = "fill and antenna"
            elif FLOP_CELL.match(cell):
                kind = "flip-flops"
            elif GATE_CELL.match(cell):
                kind = "clock gates"
            elif BUFFER_CELL.match(cell) and (name in self.tree or TREE_NAME.match(name)):
                kind = "clock buffers"
            elif cell.startswith("sg13g2_"):
                kind = "logic"
            else:
                raise Failure(f"{self.run}: instance {name} ({cell}) falls in no class")
            self.classes[name] = kind

    def check_sum(self, partition_power):
        own = sum(power for name, (_, power) in self.instances.items()
                  if self.classes[name] != "partition copies") * 1e3
        reported = self.figures["power_mw"]
        copies = sum(kind == "partition copies" for kind in self.classes.values())
        if copies:
            reported -= self.figures["macro_power_mw"]
            expected = copies * partition_power
            if abs(self.figures["macro_power_mw"] - expected) > SUM_TOLERANCE * expected:
                raise Failure(f"{self.run}: macro power {self.figures['macro_power_mw']:.3f} mW is not "
                              f"{copies} partitions of {partition_power:.3f} mW")
        if abs(own - reported) > SUM_TOLERANCE * reported:
            raise Failure(f"{self.run}: the classes sum to {own:.3f} mW, and the run gives {reported:.3f} mW")
        self.own_power = own
        self.reported_own = reported
        self.copies = copies

    def collect_registers(self):
        self.registers = {}
        for name, kind in self.classes.items():
            if kind != "flip-flops":
                continue
            cell, pins = self.cells[name]
            pin = clock_pin(name, cell, pins)
            nets = pins[pin]
            if len(nets) != 1 or nets[0] not in self.labels:
                raise Failure(f"{self.run}: clock pin of {name} is not reached from a clock port")
            root, gate, driver = self.labels[nets[0]]
            clock = self.rate(driver)
            own_key = f"{name}.{pin}"
            if own_key in self.activity:
                own_clock = self.rate(own_key)
                if abs(own_clock - clock) > CLOCK_TOLERANCE * max(clock, 1.0):
                    raise Failure(f"{self.run}: {own_key} toggles {own_clock:.4g}/s, its net's driver {driver} {clock:.4g}/s")
            self.registers[name] = {
                "power": self.instances[name][1] * 1e3,
                "root": root,
                "gate": gate,
                "clock": clock,
                "root_rate": self.rate(root),
                "data": self.rate(f"{name}.Q"),
            }

    # ------------------------------------------------------------------------
    # Sums
    # ------------------------------------------------------------------------

    def by_class(self):
        table = {kind: [0, 0.0] for kind in CLASSES}
        for name, kind in self.classes.items():
            table[kind][0] += 1
            table[kind][1] += self.instances[name][1] * 1e3
        return table

    def by_unit(self, key):
        table = defaultdict(lambda: {kind: [0, 0.0] for kind in UNIT_CLASSES})
        for name, kind in self.classes.items():
            if kind not in UNIT_CLASSES:
                continue
            unit = key(name)
            if unit is None:
                continue
            table[unit][kind][0] += 1
            table[unit][kind][1] += self.instances[name][1] * 1e3
        return table

    def gate_group(self, gate):
        if gate is None:
            return "ungated"
        kind = "inferred" if "clockgate$" in gate else "RTL"
        return f"{unit_of(gate, self.own)}, {kind}"

    def by_gate(self):
        table = defaultdict(lambda: {"gates": [0, 0.0], "tree": [0, 0.0], "flops": [0, 0.0], "rate": 0.0})
        for name, kind in self.classes.items():
            power = self.instances[name][1] * 1e3
            if kind == "clock gates":
                cell, pins = self.cells[name]
                nets = pins.get("CLK", [])
                root = self.labels[nets[0]][0] if nets and nets[0] in self.labels else "unreached"
                row = table[(root, self.gate_group(name))]
                row["gates"][0] += 1
                row["gates"][1] += power
            elif kind == "clock buffers":
                root, gate, _ = self.tree.get(name, ("unreached", None, None))
                row = table[(root, self.gate_group(gate))]
                row["tree"][0] += 1
                row["tree"][1] += power
        for register in self.registers.values():
            row = table[(register["root"], self.gate_group(register["gate"]))]
            row["flops"][0] += 1
            row["flops"][1] += register["power"]
            row["rate"] += register["clock"] / self.core_rate
        return table

    # ------------------------------------------------------------------------
    # Register groups
    # ------------------------------------------------------------------------

    def groups(self, listed):
        groups = defaultdict(lambda: {"names": [], "copies": set()})
        for name in self.registers:
            group, copy = register_group(name)
            groups[group]["names"].append(name)
            groups[group]["copies"].add(copy)

        for (level, group), (_, _, number) in listed.items():
            if level == self.top and group not in groups:
                raise Failure(f"groups file line {number}: group {group} of {level} matches no register")

        result = []
        for group, members in groups.items():
            registers = [self.registers[name] for name in members["names"]]
            bits = len(registers)
            clock_fraction = sum(register["clock"] for register in registers) / bits / self.core_rate
            root_fraction = sum(register["clock"] / register["root_rate"] for register in registers) / bits
            every_cycle = min(register["clock"] / register["root_rate"] for register in registers) >= EVERY_CYCLE
            clocked = [register for register in registers if register["clock"] > 0]
            changes = [register["data"] / (register["clock"] / 2) for register in clocked]
            change = sum(changes) / len(changes) if changes else None
            roots = sorted({register["root"] for register in registers})
            gated = any(register["gate"] for register in registers)
            entry = listed.get((self.top, group))
            duty = None
            if entry:
                duty = self.valid_duty(entry[0], group, entry[2])
            enabled = any(load_enabled(name) for name in members["names"])
            holds = every_cycle and change is not None and change < HOLD_CHANGE
            unused = duty is not None and duty < UNUSED_DUTY * root_fraction
            if holds and (enabled or not unused):
                verdict = "holds"
            elif unused:
                verdict = "unused loads"
            elif duty is None:
                verdict = "unlisted"
            else:
                verdict = "used"
            result.append({
                "group": group,
                "unit": unit_of(members["names"][0], self.own),
                "copies": len(members["copies"]),
                "bits": bits,
                "power": sum(register["power"] for register in registers),
                "load": "enable" if enabled else "always",
                "clock": "/".join(roots) + (" gated" if gated else ""),
                "clock_fraction": clock_fraction,
                "change": change,
                "most": max(changes) if changes else None,
                "valid": entry[0] if entry else "",
                "duty": duty,
                "verdict": verdict,
            })
        result.sort(key=lambda row: (-row["power"], row["group"]))
        return result

    def valid_duty(self, valid, group, number):
        """Mean duty of the activity keys or register outputs that the valid names."""
        regex = pattern_regex(valid)
        duties = [duty for key, (_, duty) in self.activity.items() if regex.fullmatch(key)]
        if not duties:
            for name in self.registers:
                base = name.split("$")[0]
                if regex.fullmatch(base) or regex.fullmatch(TRAILING_INDEX.sub("", base)):
                    duties.append(self.pin(f"{name}.Q")[1])
        if not duties:
            raise Failure(f"groups file line {number}: valid {valid} of {group} is not in "
                          f"{self.run}/activity/activity.tcl")
        return sum(duties) / len(duties)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def simple_table(header, rows, numeric):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]

    def line(row):
        cells = [cell.rjust(width) if numeric[column] else cell.ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    rule = " ".join("=" * width for width in widths)
    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def milliwatts(value):
    return f"{value:.3f}"


def fraction(value):
    return "-" if value is None else f"{value:.3f}"


def unit_table(table, order):
    kinds = [kind for kind in UNIT_CLASSES if any(row[kind][0] for row in table.values())]
    header = ["Unit"]
    for kind in kinds:
        header += [f"{SHORT[kind]} n", f"{SHORT[kind]} mW"]
    header += ["Total mW"]
    rows = []
    totals = {kind: [0, 0.0] for kind in kinds}
    for unit in order(table):
        row = [unit]
        for kind in kinds:
            count, power = table[unit][kind]
            totals[kind][0] += count
            totals[kind][1] += power
            row += [count, milliwatts(power)]
        row.append(milliwatts(sum(table[unit][kind][1] for kind in kinds)))
        rows.append(row)
    row = ["total"]
    for kind in kinds:
        row += [totals[kind][0], milliwatts(totals[kind][1])]
    row.append(milliwatts(sum(power for _, power in totals.values())))
    rows.append(row)
    return simple_table(header, rows, [False] + [True] * (len(header) - 1))


def by_power(table):
    return sorted(table, key=lambda unit: -sum(power for _, power in table[unit].values()))


def section(number, title):
    heading = f"{number}. {title}"
    return f"{heading}\n{'-' * len(heading)}\n"


def paragraph(text):
    return textwrap.fill(text, width=78) + "\n"


def write_report(path, part, top, runs):
    levels = [part, top]
    out = [f".. Generated by scripts/power_table.py from the sign-off runs {runs[0]} and {runs[1]}.", ""]

    # Runs
    out.append(section(1, "Runs"))
    out.append(paragraph(
        "The power of each run is taken over its workload window, and the classes of its own cells add "
        "up to the run's power as follows. The top's own power is its power less the partition copies, "
        "which count with the partition's run."))
    rows = []
    for level in levels:
        start = level.figures["bench_workload_start_ns"]
        end = level.figures["bench_workload_end_ns"]
        rows.append([level.run, level.top, f"{start:.0f} to {end:.0f}",
                     f"{level.figures['workload_ns'] / level.figures['period_core_clk_ns']:.0f}",
                     milliwatts(level.figures["power_mw"]), milliwatts(level.reported_own),
                     milliwatts(level.own_power),
                     f"{round(100 * (level.own_power - level.reported_own) / level.reported_own, 4) + 0.0:+.4f}"])
    out.append(simple_table(["Run", "Level", "Window (ns)", "Cycles", "Run mW", "Own mW", "Classes mW", "Diff %"],
                            rows, [False, False, False, True, True, True, True, True]))
    out.append("")

    # Classes
    out.append(section(2, "Power by Class"))
    out.append(paragraph(
        "Scan flip-flops and lockup latches count as flip-flops, and the clock buffers are the cells of "
        "the clock trees traced from the clock ports. The shares are of each level's own power."))
    rows = []
    for kind in CLASSES:
        row = [kind]
        for level in levels:
            count, power = level.by_class()[kind]
            share = 0.0 if kind == "partition copies" else 100 * power / level.own_power
            row += [count, milliwatts(power), f"{share:.1f}"]
        rows.append(row)
    out.append(simple_table(["Class", "Part n", "Part mW", "Part %", "Top n", "Top mW", "Top %"],
                            rows, [False] + [True] * 6))
    out.append("")
    out.append(paragraph("The classes compare with the power groups of the runs' own reports as follows."))
    rows = []
    pairs = [("sequential_power_mw", ["flip-flops"]), ("clock_power_mw", ["clock gates", "clock buffers"]),
             ("combinational_power_mw", ["logic"]), ("macro_power_mw", ["SRAMs", "partition copies"])]
    for figure, kinds in pairs:
        row = [figure, " + ".join(kinds)]
        for level in levels:
            classes = level.by_class()
            power = sum(classes[kind][1] for kind in kinds)
            if "partition copies" in kinds:
                power += classes["partition copies"][0] * part.figures["power_mw"]
            row += [milliwatts(level.figures.get(figure, float("nan"))), milliwatts(power)]
        rows.append(row)
    out.append(simple_table(["Run figure", "Classes", "Part run", "Part classes", "Top run", "Top classes"],
                            rows, [False, False, True, True, True, True]))
    out.append("")
    out.append(paragraph(
        "In the top, the macro figure is set against the partition copies at the partition's run power."))

    # Units
    out.append(section(3, "Power by Unit"))
    out.append(paragraph(
        "A unit is the first level of the instance names with generate indices folded, and cells at the "
        "level's own top are placed in (partition) or (top). The tree's buffers carry top-level names, so "
        "they fall in those rows. The partition's units are the following."))
    out.append(unit_table(part.by_unit(lambda name: unit_of(name, part.own)), by_power))
    out.append("")
    out.append(paragraph("The top's units are the following."))
    out.append(unit_table(top.by_unit(lambda name: unit_of(name, top.own)), by_power))
    out.append("")

    # Engines and lanes
    out.append(section(4, "Engines and Lanes"))
    out.append(paragraph(
        "The partition's generated units are split one and two levels deeper in the following table."))

    def deeper(name):
        return sub_unit_of(name, part.own) if "[*]" in unit_of(name, part.own) else None
    out.append(unit_table(part.by_unit(deeper), sorted))
    out.append("")

    # Clock trees
    out.append(section(5, "Clock Trees by Gate"))
    out.append(paragraph(
        "Every clock gate, tree buffer and flip-flop is placed by the clock port it traces to and the gate "
        "it sits behind, with the gate's unit and kind (RTL, or inferred in synthesis). The clock rate is "
        "the mean at the flip-flops as a fraction of core_clk."))
    rows = []
    for level in levels:
        table = level.by_gate()
        for key in sorted(table, key=lambda key: -sum(table[key][kind][1] for kind in ("gates", "tree", "flops"))):
            row = table[key]
            flops = row["flops"][0]
            rows.append([level.top, key[0], key[1], row["gates"][0], milliwatts(row["gates"][1]),
                         row["tree"][0], milliwatts(row["tree"][1]), flops, milliwatts(row["flops"][1]),
                         fraction(row["rate"] / flops if flops else None)])
    out.append(simple_table(["Level", "Clock", "Behind", "Gates", "Gates mW", "Tree", "Tree mW",
                             "FF", "FF mW", "Clock rate"], rows,
                            [False, False, False, True, True, True, True, True, True, True]))
    out.append("")

    # Register groups
    out.append(section(6, "Register Groups"))
    out.append(paragraph(
        "A group is the registers of one RTL name in one unit, with bit indices stripped and generate "
        "indices folded, and copies counts the generate copies. The clock rate is the mean toggle rate of "
        "the net at the clock pins as a fraction of core_clk. Change is the mean over bits of Q toggles "
        "per clocked cycle, and max is that of the most active bit. Duty is the mean duty of the valid "
        "that marks the cycles in which the group's load is used. Load is enable where synthesis kept a "
        "load enable of the register (``$_DFFE_`` cells), and always where the RTL loads it every cycle."))
    out.append(paragraph(
        f"A group holds when every bit is clocked at the full rate of its clock port and change is below "
        f"{HOLD_CHANGE}. Its loads are unused when duty is below {UNUSED_DUTY} of its rate at its clock "
        f"port. Where both apply, a group with a load enable holds, and one loaded always has unused "
        f"loads, because the valid is then the enable that it lacks. The other listed groups are used, "
        f"and groups without a valid are unlisted."))
    for level in levels:
        out.append(paragraph(f"The register groups of {level.top} are the following."))
        rows = [[row["group"], row["copies"], row["bits"], milliwatts(row["power"]), row["load"], row["clock"],
                 fraction(row["clock_fraction"]), fraction(row["change"]), fraction(row["most"]),
                 row["valid"] or "-", fraction(row["duty"]), row["verdict"]] for row in level.group_rows]
        out.append(simple_table(["Group", "Copies", "Bits", "FF mW", "Load", "Clock", "Clock rate", "Change",
                                 "Max", "Valid", "Duty", "Verdict"], rows,
                                [False, True, True, True, False, False, True, True, True, False, True, False]))
        out.append("")

    # Totals
    out.append(section(7, "Flip-flops Clocked without Need"))
    out.append(paragraph(
        "The flip-flop power of the groups that hold or whose loads are unused is summed by unit in the "
        "following table. The shares are of the unit's flip-flop power, and of the level's own power in "
        "the total rows. The last row counts the top with its partitions."))
    rows = []
    totals = {}
    for level in levels:
        units = defaultdict(lambda: [0.0, 0.0, 0.0])
        for row in level.group_rows:
            units[row["unit"]][0] += row["power"]
            if row["verdict"] == "holds":
                units[row["unit"]][1] += row["power"]
            elif row["verdict"] == "unused loads":
                units[row["unit"]][2] += row["power"]
        for unit in sorted(units, key=lambda unit: -(units[unit][1] + units[unit][2])):
            flops, holds, unused = units[unit]
            rows.append([level.top, unit, milliwatts(flops), milliwatts(holds), milliwatts(unused),
                         milliwatts(holds + unused), f"{100 * (holds + unused) / flops:.1f}" if flops else "-"])
        totals[level.top] = [sum(value[index] for value in units.values()) for index in range(3)]
        flops, holds, unused = totals[level.top]
        rows.append([level.top, "total", milliwatts(flops), milliwatts(holds), milliwatts(unused),
                     milliwatts(holds + unused), f"{100 * (holds + unused) / level.own_power:.1f}"])
    whole = [top_value + top.copies * part_value
             for top_value, part_value in zip(totals[top.top], totals[part.top])]
    rows.append([top.top, f"with {top.copies} partitions", milliwatts(whole[0]), milliwatts(whole[1]),
                 milliwatts(whole[2]), milliwatts(whole[1] + whole[2]),
                 f"{100 * (whole[1] + whole[2]) / top.figures['power_mw']:.1f}"])
    out.append(simple_table(["Level", "Unit", "FF mW", "Holds mW", "Unused mW", "Sum mW", "Share %"], rows,
                            [False, False, True, True, True, True, True]))
    out.append("")

    temporary = Path(f"{path}.partial")
    temporary.write_text("\n".join(out))
    os.replace(temporary, path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of a release's sign-off runs by unit, class and register group.")
    parser.add_argument("--part", required=True, help="sign-off run of the partition")
    parser.add_argument("--top", required=True, help="sign-off run of the top")
    parser.add_argument("--groups", required=True, help="register groups with the valid of their loads")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        listed = read_groups(arguments.groups)
        part = Level(arguments.part, "(partition)")
        top = Level(arguments.top, "(top)", partition_top=part.top, partition_power=part.figures["power_mw"])
        levels = {part.top, top.top}
        for (level, group), (_, _, number) in listed.items():
            if level not in levels:
                raise Failure(f"{arguments.groups}:{number}: level {level} is neither {part.top} nor {top.top}")
        for level in (part, top):
            level.group_rows = level.groups(listed)
        write_report(arguments.out, part, top, (arguments.part, arguments.top))
    except Failure as failure:
        print(f"power_table: {failure}", file=sys.stderr)
        return 1
    print(f"power_table: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
