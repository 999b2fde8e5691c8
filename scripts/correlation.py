#!/usr/bin/env python3
# ============================================================================
# correlation.py: flow timing against sign-off on one layout
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LIMIT_NS = 0.020


class Unreadable(Exception):
    pass


def signoff_figures(report):
    try:
        figures = json.loads(Path(report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{report}: {error}")
    table = {}
    for mode in ("func", "shift"):
        for corner, name in CORNERS.items():
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{name}_ns"
                if key not in figures:
                    raise Unreadable(f"{report}: no figure {key}")
                table[mode, corner, check] = figures[key]
    return table


# One line a mode and corner: mode, corner, setup, hold
def flow_figures(stem):
    table = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            path = Path(f"{stem}_{mode}_{corner}.rpt")
            try:
                words = path.read_text().split()
            except OSError as error:
                raise Unreadable(str(error))
            if len(words) != 4 or words[:2] != [mode, corner]:
                raise Unreadable(f"{path}: unexpected content")
            table[mode, corner, "setup"] = float(words[2])
            table[mode, corner, "hold"] = float(words[3])
    return table


# The released top's final stage: mode, corner, WNS, TNS, hold, hold TNS
def released_top(path):
    table = {}
    try:
        lines = Path(path).read_text().splitlines()[1:]
    except OSError as error:
        raise Unreadable(str(error))
    for line in lines:
        words = line.split()
        if len(words) != 6:
            raise Unreadable(f"{path}: unparsed line '{line}'")
        if words[0] in ("func", "shift"):
            table[words[0], words[1], "setup"] = float(words[2])
            table[words[0], words[1], "hold"] = float(words[4])
    return table


# The released partition's reports: the worst of the listed paths
def released_part(folder):
    table = {}
    for mode in ("func", "shift"):
        for corner in CORNERS:
            for check in ("setup", "hold"):
                path = Path(folder) / f"6_final_{mode}_{corner}_{check}.rpt"
                try:
                    slacks = [float(value) for value in
                              re.findall(r"^\s*(-?[0-9.]+)\s+slack \(", path.read_text(), re.M)]
                except OSError as error:
                    raise Unreadable(str(error))
                if not slacks:
                    raise Unreadable(f"{path}: no slack")
                table[mode, corner, check] = min(slacks)
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--flow", required=True, help="stem of the flow's reports at the sign-off's RC")
    parser.add_argument("--released-top", help="final_slack.rpt of the released flow")
    parser.add_argument("--released-part", help="reports folder of the released partition flow")
    args = parser.parse_args()

    try:
        signoff = signoff_figures(args.signoff)
        flow = flow_figures(args.flow)
        before = {}
        if args.released_top:
            before = released_top(args.released_top)
        elif args.released_part:
            before = released_part(args.released_part)
    except Unreadable as error:
        print(f"correlation {args.level}: FAIL, {error}")
        return 1

    status = 0
    print(f"{'level':<14} {'mode':<5} {'corner':<6} {'check':<5} {'before':>8} {'flow':>8} {'signoff':>8} {'diff':>8}")
    for key in sorted(signoff):
        mode, corner, check = key
        difference = flow[key] - signoff[key]
        old = f"{before[key]:8.3f}" if key in before else f"{'':8}"
        mark = ""
        if abs(difference) > LIMIT_NS:
            mark = "  over 20 ps"
            status = 1
        print(f"{args.level:<14} {mode:<5} {corner:<6} {check:<5} {old} {flow[key]:8.4f} {signoff[key]:8.4f} "
              f"{difference:+8.4f}{mark}")
    print(f"correlation {args.level}: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
