#!/usr/bin/env python3
# ============================================================================
# window_power.py: power of two workload windows, level by level
# ============================================================================

import json
import sys
from pathlib import Path

FIGURES = ("power_mw", "sequential_power_mw", "clock_power_mw", "macro_power_mw", "workload_ns")


def read_run(folder):
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"window_power: cannot read {path}: {error}")
    figures = report.get("figures", {})
    name = report.get("name") or report.get("design") or Path(folder).name
    missing = [figure for figure in FIGURES if not isinstance(figures.get(figure), (int, float))]
    if missing:
        raise SystemExit(f"window_power: {path} has no figure {', '.join(missing)}")
    return name, {figure: float(figures[figure]) for figure in FIGURES}


def main():
    usage = "usage: window_power.py --label NAME --run FOLDER... --label NAME --run FOLDER..."
    words = sys.argv[1:]

    # Runs belong to the label before them
    windows = []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "--label" and at + 1 < len(words):
            windows.append((words[at + 1], []))
        elif word == "--run" and at + 1 < len(words) and windows:
            windows[-1][1].append(words[at + 1])
        else:
            raise SystemExit(f"window_power: unexpected argument {word}\n{usage}")
        at += 2
    if len(windows) != 2 or len(windows[0][1]) != len(windows[1][1]) or not windows[0][1]:
        raise SystemExit(f"window_power: two labels with the same number of runs are needed\n{usage}")

    (first, first_runs), (second, second_runs) = windows
    print(f"{'level':<14} {'window':<8} {'ns':>9} {'power mW':>9} {'seq mW':>8} {'clock mW':>9} {'macro mW':>9}")
    heavier = []
    for first_run, second_run in zip(first_runs, second_runs):
        rows = [(first, *read_run(first_run)), (second, *read_run(second_run))]
        for label, name, figures in rows:
            print(f"{name:<14} {label:<8} {figures['workload_ns']:>9.0f} {figures['power_mw']:>9.3f} "
                  f"{figures['sequential_power_mw']:>8.3f} {figures['clock_power_mw']:>9.3f} "
                  f"{figures['macro_power_mw']:>9.3f}")
        if rows[1][2]["power_mw"] > rows[0][2]["power_mw"]:
            heavier.append(rows[0][1])
    if heavier:
        print(f"window_power: the {second} window draws more than the {first} window at {', '.join(heavier)}")
    else:
        print(f"window_power: the {second} window draws less than the {first} window at every level")


if __name__ == "__main__":
    main()
