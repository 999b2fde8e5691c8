#!/usr/bin/env python3
# ============================================================================
# ir_handoff_lr.py: handed-off drop results against their layout
# ============================================================================

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LOG_FIELDS = {
    "net": r"^Net\s+:\s*(\S+)\s*$",
    "supply": r"^Supply voltage\s*:\s*(\S+) V\s*$",
    "worst": r"^Worstcase IR drop\s*:\s*(\S+) V\s*$",
    "percent": r"^Percentage drop\s*:\s*(\S+) %\s*$",
}


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing or empty {path}")
    return path


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_log(path):
    text = need(path).read_text()
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        raise Failure(f"{path} has no end")
    sections = re.findall(r"^#+ IR report #+$(.*?)^#+$", text, re.M | re.S)
    if len(sections) != 1:
        raise Failure(f"{path}: {len(sections)} drop reports, not one")
    values = {}
    for name, pattern in LOG_FIELDS.items():
        found = re.findall(pattern, sections[0], re.M)
        if len(found) != 1:
            raise Failure(f"{path}: {len(found)} lines of {name}, not one")
        values[name] = found[0]
    try:
        for name in ("supply", "worst", "percent"):
            values[name] = float(values[name])
    except ValueError as error:
        raise Failure(f"{path}: unread figure, {error}")
    return values


def read_table(path, header, column):
    with open(need(path), newline="") as table:
        rows = csv.reader(table)
        if next(rows, None) != header:
            raise Failure(f"{path}: header is not {','.join(header)}")
        values = []
        for number, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise Failure(f"{path}:{number}: {len(row)} fields, not {len(header)}")
            try:
                values.append(float(row[column]))
            except ValueError:
                raise Failure(f"{path}:{number}: unread value '{row[column]}'")
    if not values:
        raise Failure(f"{path} has no rows")
    return values


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Check of one level
# ----------------------------------------------------------------------------

def check_level(args):
    failures = []
    rows = []
    report = json.loads(need(args.report).read_text())

    # The run must have read the very DEF that is handed off
    recorded = report.get("inputs", {}).get(args.def_key)
    if recorded is None:
        raise Failure(f"{args.report} records no input {args.def_key}")
    handed = sha256(args.def_file)
    if recorded != handed:
        failures.append(f"{args.report} was run on {args.def_key} {recorded[:12]}, but the handed-off "
                        f"{args.def_file} is {handed[:12]}, so its drop is of another layout")

    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Failure(f"{args.report} has no drop check")
    items = {item.get("name"): item.get("text", "") for item in ir.get("items", [])}

    for rail in args.rail:
        folder = Path(args.ir_dir)
        log = read_log(folder / f"{rail}.log")
        if log["net"] != rail:
            failures.append(f"{folder / rail}.log reports net {log['net']}")
        voltages = read_table(folder / f"{rail}.voltage.csv", VOLTAGE_HEADER, 5)
        currents = read_table(folder / f"{rail}.current.csv", CURRENT_HEADER, 6)

        # Drop from the node voltages: below the supply on a power rail,
        # above it on a ground rail
        if log["supply"] == 0.0:
            worst = max(voltages)
        else:
            worst = log["supply"] - min(voltages)
        if not math.isclose(worst, log["worst"], rel_tol=0.01, abs_tol=2e-6):
            failures.append(f"{rail}: the nodes give a worst drop of {1e3 * worst:.4f} mV, "
                            f"the log {1e3 * log['worst']:.4f} mV")

        found = re.search(r"([0-9.]+) mV", items.get(f"drop/{rail}", ""))
        if not found:
            failures.append(f"{args.report}: no drop/{rail} item with a figure in mV")
        elif not math.isclose(float(found.group(1)), 1e3 * worst, rel_tol=0.01, abs_tol=0.002):
            failures.append(f"{rail}: sign-off reports {found.group(1)} mV, the nodes {1e3 * worst:.4f} mV")
        rows.append(f"{rail} {1e3 * worst:.3f} mV ({log['percent']:g} %) over {len(voltages):,} nodes "
                    f"and {len(currents):,} resistors")

    for line in failures:
        print(f"  {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"ir_handoff_lr: {verdict} {args.level}, sign-off's drop check {ir.get('status')}, {'; '.join(rows)}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Check handed-off drop results against the handed-off layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True, help="folder of the rails' logs and tables")
    parser.add_argument("--report", required=True, help="report.json of the drop run")
    parser.add_argument("--def", dest="def_file", required=True, help="handed-off DEF")
    parser.add_argument("--def-key", required=True, help="the DEF's path among the run's recorded inputs")
    parser.add_argument("--rail", action="append", required=True)
    args = parser.parse_args()
    try:
        return check_level(args)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"ir_handoff_lr: FAIL {args.level}, cannot check: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
