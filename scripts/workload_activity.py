#!/usr/bin/env python3
# ============================================================================
# workload_activity.py: SAIF of the bench's workload window
# ============================================================================

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import cell_directions, read_netlists

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$", re.M)
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
STATES = ("T0", "T1", "TX", "TZ", "TB", "TC", "IG")
PLAIN_NAME = re.compile(r"[A-Za-z0-9_.$]")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

def saif_plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def netlist_plain(name):
    return name[1:] if name.startswith("\\") else name


# Brackets are escaped and dots kept, as the open timer names instances
def saif_escaped(name):
    return "".join(char if PLAIN_NAME.match(char) else "\\" + char for char in name)


# ----------------------------------------------------------------------------
# SAIF reader
# ----------------------------------------------------------------------------

class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}


def parse_saif(path):
    tokens = TOKEN.findall(Path(path).read_text())
    at = 0

    def expression():
        nonlocal at
        if tokens[at] != "(":
            word = tokens[at]
            at += 1
            return word
        at += 1
        items = []
        while tokens[at] != ")":
            items.append(expression())
        at += 1
        return items

    try:
        tree = expression()
    except IndexError:
        raise Failure(f"{path} ends inside a group")
    if not isinstance(tree, list) or not tree or tree[0] != "SAIFILE":
        raise Failure(f"{path} is not a SAIF file")

    header = {}
    root = Scope("")
    for item in tree[1:]:
        if not isinstance(item, list) or not item:
            raise Failure(f"{path}: unexpected item {item}")
        if item[0] == "INSTANCE":
            read_instance(item, root, path)
        else:
            header[item[0]] = item[1:]

    for key in ("TIMESCALE", "DURATION"):
        if key not in header:
            raise Failure(f"{path} has no {key}")
    scale = " ".join(header["TIMESCALE"])
    found = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", scale)
    if not found:
        raise Failure(f"{path}: unreadable TIMESCALE '{scale}'")
    tick = int(found.group(1)) * TIME_UNITS[found.group(2)]
    return header, tick, int(header["DURATION"][0]), root


def read_instance(item, parent, path):
    words = [word for word in item[1:] if not isinstance(word, list)]
    if not words:
        raise Failure(f"{path}: INSTANCE without a name")
    scope = Scope(saif_plain(words[-1]))
    parent.children[scope.name] = scope
    for group in item[1:]:
        if not isinstance(group, list):
            continue
        if group[0] == "INSTANCE":
            read_instance(group, scope, path)
        elif group[0] in ("NET", "PORT"):
            for entry in group[1:]:
                states = {}
                for state in entry[1:]:
                    if state[0] not in STATES or len(state) != 2:
                        raise Failure(f"{path}: unreadable state {state} of {entry[0]}")
                    states[state[0]] = int(state[1])
                scope.nets[saif_plain(entry[0])] = states
        else:
            raise Failure(f"{path}: unexpected group {group[0]} in {scope.name}")


def find_scope(root, dotted):
    scope = root
    for name in dotted.split("."):
        if name not in scope.children:
            raise Failure(f"the activity has no scope {dotted} ({name} missing)")
        scope = scope.children[name]
    return scope


# The window is the run from its start less the run from its end, net by
# net, since the simulator records from a time to the end of the run
def subtract(early, late, where):
    window = Scope(early.name)
    for net, states in early.nets.items():
        if net not in late.nets:
            raise Failure(f"{where}/{net} is missing from the later record")
        window.nets[net] = {}
        for state, value in states.items():
            difference = value - late.nets[net].get(state, 0)
            if difference < 0:
                raise Failure(f"{where}/{net}: {state} falls from {value} to {difference}")
            window.nets[net][state] = difference
    for name, child in early.children.items():
        if name not in late.children:
            raise Failure(f"{where}/{name} is missing from the later record")
        window.children[name] = subtract(child, late.children[name], f"{where}/{name}")
    return window


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(args, work, label, from_ticks, scope):
    saif = work / f"{label}.saif"
    log_path = work / f"{label}.log"
    saif.unlink(missing_ok=True)
    activity = args.activity_args.format(saif=saif, scope=scope, ticks=from_ticks)
    command = shlex.split(args.sim) + shlex.split(args.models) + args.netlist + args.bench_files \
        + ["--top", args.bench_top, f"+test={args.test}", f"+period_ns={args.period_ns}"] + shlex.split(activity)
    (work / f"{label}.cmd").write_text(shlex.join(command) + "\n")
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    text = log_path.read_text(errors="replace")
    if result.returncode != 0:
        raise Failure(f"run {label} ended with {result.returncode}, see {log_path}")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise Failure(f"run {label} printed no BENCH PASS, see {log_path}")
    if not saif.is_file():
        raise Failure(f"run {label} wrote no {saif}")
    figures = dict(FIGURE.findall(text))
    print(f"workload_activity: run {label} passed in {time.time() - started:.0f} s")
    return figures, parse_saif(saif)


def figure_ns(figures, name, label):
    if name not in figures:
        raise Failure(f"run {label} printed no FIGURE {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise Failure(f"run {label}: FIGURE {name} is not a number: {figures[name]}")


# ----------------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------------

def state_text(states):
    return " ".join(f"({state} {states[state]})" for state in STATES if state in states)


class Writer:
    def __init__(self, modules, directions, duration):
        self.modules = modules
        self.directions = directions
        self.duration = duration
        self.pins = 0
        self.annotated = 0
        self.nets = 0

    def pin_names(self, cell, pin, bits):
        if len(bits) == 1:
            return [pin]
        declared = self.directions.get(cell, {}).get(pin)
        if declared is None or len(declared[1]) != len(bits):
            raise Failure(f"{cell}: no model gives the {len(bits)} bits of pin {pin}")
        return declared[1]

    def bit_states(self, bit, nets, aliases):
        if re.fullmatch(r"1'b[01]", bit):
            high = bit.endswith("1")
            return {"T0": 0 if high else self.duration, "T1": self.duration if high else 0, "TX": 0, "TC": 0}
        name = netlist_plain(bit)
        if name in nets:
            return nets[name]
        for alias in aliases.get(name, ()):
            if alias in nets:
                return nets[alias]
        return None

    def scope(self, out, scope, module, depth):
        aliases = {}
        for left, right in module.assigns:
            aliases.setdefault(netlist_plain(left), []).append(netlist_plain(right))
            aliases.setdefault(netlist_plain(right), []).append(netlist_plain(left))

        out.write("(NET\n")
        for net in sorted(scope.nets):
            out.write(f"({saif_escaped(net)} {state_text(scope.nets[net])})\n")
        out.write(")\n")
        self.nets += len(scope.nets)

        for cell, name, pins in module.instances:
            plain = netlist_plain(name)
            child = self.modules.get(cell)
            if child is not None:
                if plain not in scope.children:
                    raise Failure(f"the activity has no scope for instance {plain} of {module.name}")
                out.write(f"(INSTANCE {saif_escaped(plain)}\n")
                self.scope(out, scope.children[plain], child, depth + 1)
                out.write(")\n")
                continue
            entries = []
            for pin, bits in pins.items():
                if not bits:
                    continue
                for pin_bit, bit in zip(self.pin_names(cell, pin, bits), bits):
                    self.pins += 1
                    states = self.bit_states(bit, scope.nets, aliases)
                    if states is None:
                        continue
                    self.annotated += 1
                    entries.append(f"({saif_escaped(pin_bit)} {state_text(states)})\n")
            if entries:
                out.write(f"(INSTANCE {saif_escaped(plain)}\n(NET\n")
                out.writelines(entries)
                out.write(")\n)\n")


def write_saif(path, header, path_names, scope, module, writer):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    with open(partial, "w") as out:
        out.write("(SAIFILE\n")
        for key in ("SAIFVERSION", "DIRECTION", "DESIGN", "PROGRAM_NAME", "DIVIDER", "TIMESCALE"):
            if key in header:
                out.write(f"({key} {' '.join(header[key])} )\n")
        out.write(f"(DURATION {writer.duration})\n")
        for name in path_names:
            out.write(f"(INSTANCE {saif_escaped(name)}\n")
        writer.scope(out, scope, module, 0)
        out.write(")\n" * len(path_names))
        out.write(")\n")
    partial.replace(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the switching activity of the workload window as SAIF.")
    parser.add_argument("--sim", required=True, help="simulator command")
    parser.add_argument("--activity-args", required=True,
                        help="simulator words that record activity, with {saif}, {scope} and {ticks}")
    parser.add_argument("--models", required=True, help="simulation arguments of the cell and macro models")
    parser.add_argument("--netlist", required=True, action="append", help="gate netlist, repeated for each level")
    parser.add_argument("--design", required=True, help="design file that names the bench and the clocks")
    parser.add_argument("--test", default="workload", help="value of the bench's +test")
    parser.add_argument("--bench-file", action="append", default=[],
                        help="bench source in place of the design file's, repeated for each file")
    parser.add_argument("--from-figure", default="workload_start_ns")
    parser.add_argument("--to-figure", default="workload_end_ns")
    parser.add_argument("--saif", required=True, action="append", metavar="SCOPE=FILE",
                        help="instance path from the bench and the SAIF to write for it")
    parser.add_argument("--min-coverage", type=float, default=0.95)
    parser.add_argument("--work", required=True, help="work folder")
    args = parser.parse_args()

    # The bench runs as sign-off runs it, at the first clock's period
    try:
        design = json.loads(Path(args.design).read_text())
        args.bench_top = design["bench"]["top"]
        args.bench_files = args.bench_file or \
            [path for path in design["bench"]["files"] if path.endswith((".v", ".sv"))]
        args.period_ns = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"workload_activity: cannot read the bench from {args.design}: {error}")
        return 2

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    outputs = []
    for item in args.saif:
        scope, _, target = item.partition("=")
        if not target or not scope.startswith(args.bench_top + "."):
            print(f"workload_activity: --saif wants {args.bench_top}.PATH=FILE, not {item}")
            return 2
        outputs.append((scope, Path(target)))
        Path(target).unlink(missing_ok=True)
    record = min((scope for scope, _ in outputs), key=len)
    if any(not scope.startswith(record) for scope, _ in outputs):
        print(f"workload_activity: every scope must lie within {record}")
        return 2

    model_files = [word for word in shlex.split(args.models) if word.endswith(".v")]
    try:
        for path in args.netlist + args.bench_files + model_files:
            if not Path(path).is_file():
                raise Failure(f"missing input {path}")
        modules = read_netlists(args.netlist)
        directions = cell_directions(model_files)
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise Failure(f"the netlists have {len(roots)} top modules: {' '.join(roots)}")

        # Whole run, then the runs from the window's start and from its end
        figures, (header, tick, whole, _) = simulate(args, work, "whole", 0, record)
        start_ns = figure_ns(figures, args.from_figure, "whole")
        end_ns = figure_ns(figures, args.to_figure, "whole")
        if not 0 < start_ns < end_ns:
            raise Failure(f"window {start_ns} to {end_ns} ns is empty")
        start = round(start_ns * 1e-9 / tick)
        end = round(end_ns * 1e-9 / tick)

        runs = {}
        for label, ticks in (("from_start", start), ("from_end", end)):
            figures_run, (_, tick_run, duration, root) = simulate(args, work, label, ticks, record)
            for name in (args.from_figure, args.to_figure):
                if figure_ns(figures_run, name, label) != figure_ns(figures, name, "whole"):
                    raise Failure(f"run {label} moved FIGURE {name}, so the runs differ")
            if tick_run != tick or duration != whole - ticks:
                raise Failure(f"run {label} recorded {duration} ticks from {ticks}, not {whole - ticks}")
            runs[label] = root

        duration = end - start
        bench_root = Scope("")
        bench_root.children = {name: subtract(child, runs["from_end"].children[name], name)
                               for name, child in runs["from_start"].children.items()
                               if name in runs["from_end"].children}
        print(f"workload_activity: window {start_ns} to {end_ns} ns ({duration} ticks of {tick:g} s), "
              f"whole run {whole * tick * 1e9:.1f} ns")

        failed = False
        for scope_name, target in outputs:
            scope = find_scope(bench_root, scope_name)
            module_name = roots[0]
            for name in scope_name[len(record):].split(".")[1:]:
                cells = {netlist_plain(instance): cell for cell, instance, _ in modules[module_name].instances}
                if cells.get(name) not in modules:
                    raise Failure(f"{name} is no instance of a netlist module in {module_name}")
                module_name = cells[name]
            writer = Writer(modules, directions, duration)
            write_saif(target, header, scope_name.split("."), scope, modules[module_name], writer)
            coverage = writer.annotated / writer.pins if writer.pins else 0.0
            verdict = "PASS" if coverage >= args.min_coverage else "FAIL"
            failed |= verdict == "FAIL"
            print(f"workload_activity: {verdict} {target}: {module_name} at {scope_name.replace('.', '/')}, "
                  f"{writer.nets} nets, {writer.annotated} of {writer.pins} cell pins ({100 * coverage:.1f}%), "
                  f"{target.stat().st_size / 1e6:.1f} MB")
            if verdict == "FAIL":
                target.unlink()
    except (Failure, OSError, ValueError) as error:
        print(f"workload_activity: FAIL, cannot write the activity: {error}")
        for _, target in outputs:
            target.unlink(missing_ok=True)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
