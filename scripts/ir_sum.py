#!/usr/bin/env python3
# ============================================================================
# ir_sum.py: IR drop of the top and partition runs, summed
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_netlists  # noqa: E402

# Shares at the simulated virus power, in percent of the supply
TOP_AT_PINS = 0.6
SUM_AT_CELLS = 1.6
SUM_AT_CLOCK = 1.2

CLOCK_CELL = re.compile(r"_(buf|inv|dlygate\w*|slgcp|lgcp)_\d+$")
CLOCK_INPUTS = ("A", "CLK")
CLOCK_OUTPUTS = ("X", "Y", "GCLK")


class Unreadable(Exception):
    pass


def plain(name):
    """Instance name as a report writes it, without Verilog or DEF escapes."""
    return name.lstrip("\\").replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path):
    """Rows of a CSV file with at least one data row, and its header in
    lower case."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise Unreadable(f"{path} holds no rows")
    return [cell.strip().lower() for cell in rows[0]], rows


def read_voltages(path):
    """Lowest and highest voltage of every instance in one rail's file."""
    header, rows = read_table(path)
    columns = {}
    for key, words in (("instance", ("inst",)), ("voltage", ("volt",))):
        found = [index for index, name in enumerate(header) if any(word in name for word in words)]
        if len(found) != 1:
            raise Unreadable(f"{path}: no single {key} column in '{','.join(rows[0])}'")
        columns[key] = found[0]

    voltages = defaultdict(list)
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            value = float(row[columns["voltage"]])
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: no voltage in '{','.join(row)}'")
        name = plain(row[columns["instance"]])
        if name:
            voltages[name].append(value)
    if not voltages:
        raise Unreadable(f"{path} names no instance")
    return voltages


def drops(voltages, supply, path):
    """Worst drop of each instance in percent; ground rails rise instead."""
    values = [value for series in voltages.values() for value in series]
    ground = max(values) < supply / 2
    if ground:
        result = {name: 100 * max(series) / supply for name, series in voltages.items()}
    else:
        if max(values) > supply * 1.0001 or max(values) < supply * 0.95:
            raise Unreadable(f"{path}: voltages up to {max(values):.4f} V do not fit a supply of {supply} V")
        result = {name: 100 * (supply - min(series)) / supply for name, series in voltages.items()}
    return result


def clock_cells(netlist, block_cell):
    """Buffers, inverters and clock gates behind the clock ports, and the
    instances of the hardened block."""
    if not netlist.is_file():
        raise Unreadable(f"missing {netlist}")
    try:
        modules = read_netlists([netlist])
    except (ValueError, IndexError) as error:
        raise Unreadable(f"{netlist}: {error}")
    tops = [module for module in modules.values()
            if not any(module.name == cell for other in modules.values() for cell, _, _ in other.instances)]
    if len(tops) != 1:
        raise Unreadable(f"{netlist}: no single top module")
    top = tops[0]

    loads = defaultdict(list)
    for cell, name, pins in top.instances:
        for pin, bits in pins.items():
            for net in bits:
                loads[net].append((cell, name, pin, pins))
    for left, right in top.assigns:
        loads[right] += loads[left]

    found = set()
    nets = [port for port in top.order if port.endswith("clk")]
    seen = set(nets)
    while nets:
        net = nets.pop()
        for cell, name, pin, pins in loads.get(net, []):
            if not CLOCK_CELL.search(cell) or pin not in CLOCK_INPUTS or plain(name) in found:
                continue
            found.add(plain(name))
            for output in CLOCK_OUTPUTS:
                for bit in pins.get(output, []):
                    if bit not in seen:
                        seen.add(bit)
                        nets.append(bit)
    blocks = {plain(name) for cell, name, _ in top.instances if cell == block_cell}
    return found, blocks


def run_power(run):
    """Power figure of a sign-off run, in mW."""
    path = run / "report.json"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    try:
        figure = json.loads(path.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{path}: no power figure ({error})")
    return float(figure["value"] if isinstance(figure, dict) else figure)


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

def worst(items):
    name, value = max(items, key=lambda item: item[1])
    return value, name


def verdict(value, limit):
    return "PASS" if value <= limit else "FAIL"


def rail_sums(rail, top_drop, part_drop, top_clock, part_clock, partitions):
    failed = False
    missing = [name for name in partitions if name not in top_drop]
    if missing:
        raise Unreadable(f"{rail}: the top run has no pin of {', '.join(missing)}")

    pin_drop = {name: top_drop[name] for name in partitions}
    pin_worst, pin_name = worst(pin_drop.items())
    listed = "  ".join(f"{name} {value:.3f}%" for name, value in sorted(pin_drop.items()))
    print(f"{rail}  top at partition pins   {listed}")
    print(f"{rail}  top at partition pins   worst {pin_worst:.3f}% ({pin_name}), limit {TOP_AT_PINS}%: "
          f"{verdict(pin_worst, TOP_AT_PINS)}")
    failed |= pin_worst > TOP_AT_PINS

    # A partition's cell sees the worst of the four pin drops on top of its own
    own = [(name, value) for name, value in top_drop.items() if name not in partitions]
    inside = [(f"{pin_name}/{name}", pin_worst + value) for name, value in part_drop.items()]
    value, name = worst(own + inside)
    print(f"{rail}  sum at every instance   worst {value:.3f}% at {name}, limit {SUM_AT_CELLS}%: "
          f"{verdict(value, SUM_AT_CELLS)}")
    failed |= value > SUM_AT_CELLS

    clocks = [(name, top_drop[name]) for name in top_clock if name in top_drop]
    clocks += [(f"{pin_name}/{name}", pin_worst + part_drop[name]) for name in part_clock if name in part_drop]
    if not clocks:
        raise Unreadable(f"{rail}: no clock-tree cell in either run")
    value, name = worst(clocks)
    print(f"{rail}  sum at clock-tree cells worst {value:.3f}% at {name}, limit {SUM_AT_CLOCK}%: "
          f"{verdict(value, SUM_AT_CLOCK)}")
    failed |= value > SUM_AT_CLOCK

    unseen = len([name for name in part_clock if name not in part_drop])
    if unseen:
        print(f"{rail}  note: {unseen} clock-tree cells of the partition are not in its run's file")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Sum the IR drop of the top at the partition pins and of the partition.")
    parser.add_argument("--top-run", required=True, help="output folder of the top's sign-off run")
    parser.add_argument("--part-run", required=True, help="output folder of the partition's sign-off run")
    parser.add_argument("--top-netlist", help="default: TOP_RUN/layout/final.v")
    parser.add_argument("--part-netlist", help="default: PART_RUN/layout/final.v")
    parser.add_argument("--block", default="hist_part", help="cell of the partition in the top")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the runs in volts")
    args = parser.parse_args()

    top_run, part_run = Path(args.top_run), Path(args.part_run)
    failed = False
    try:
        top_power = run_power(top_run)
        part_power = run_power(part_run)
        print(f"power: {top_power:.2f} mW in the top's run, {part_power:.2f} mW in the partition's")
        top_clock, partitions = clock_cells(Path(args.top_netlist or top_run / "layout/final.v"), args.block)
        part_clock, _ = clock_cells(Path(args.part_netlist or part_run / "layout/final.v"), args.block)
        if not partitions:
            raise Unreadable("the top's netlist holds no partition")

        # The top's run loads each partition with the power of the
        # partition's whole run, and loads none where that run is missing
        if top_power < len(partitions) * part_power:
            raise Unreadable(f"the top's run draws {top_power:.2f} mW, less than its {len(partitions)} "
                             f"partitions at {part_power:.2f} mW each")
        print(f"clock-tree cells: {len(top_clock)} in the top, {len(part_clock)} in the partition; "
              f"partitions {' '.join(sorted(partitions))}")
        for rail in args.rails:
            top_path = top_run / "ir" / f"{rail}.voltage.csv"
            part_path = part_run / "ir" / f"{rail}.voltage.csv"
            top_drop = drops(read_voltages(top_path), args.supply, top_path)
            part_drop = drops(read_voltages(part_path), args.supply, part_path)
            failed |= rail_sums(rail, top_drop, part_drop, top_clock, part_clock, partitions)
    except Unreadable as error:
        print(f"ir_sum: cannot run: {error}")
        return 2

    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
