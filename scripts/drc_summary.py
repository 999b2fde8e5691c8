#!/usr/bin/env python3
# ============================================================================
# drc_summary.py: markers of KLayout DRC reports by rule
# ============================================================================

import argparse
import fnmatch
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

# Lines of a run's log that mean the deck did not finish
LOG_FAILURES = re.compile(r"^(ERROR|Error|.*\bexception\b|.*Traceback)", re.IGNORECASE | re.MULTILINE)


def read_report(path, kit_cells):
    """Marker count per category, and the numbers that markers carry.
    Markers inside the kit's own macro layouts are counted apart."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a report database")
    counts = Counter()
    kit = Counter()
    values = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if not category:
            raise ValueError(f"{path}: marker without a category")
        cell = (item.findtext("cell") or "").split(":")[0].strip()
        if kit_cells and fnmatch.fnmatch(cell, kit_cells):
            kit[f"{category} in {cell}"] += 1
            continue
        counts[category] += 1
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith(("polygon", "box", "edge", "path", "text")):
                continue
            for number in re.findall(r"[-+]?\d+\.\d+(?:e[-+]?\d+)?", text):
                values.setdefault(category, []).append(float(number))
    return counts, values, kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", choices=["full", "antenna"], required=True)
    parser.add_argument("--kit-cells", help="cells of the kit's macros, whose markers are listed apart")
    parser.add_argument("run_dir", type=Path)
    args = parser.parse_args()

    reports = sorted(args.run_dir.rglob("*.lyrdb"))
    if not reports:
        print(f"drc_summary: FAIL no report database in {args.run_dir}")
        return 1

    for log in sorted(args.run_dir.rglob("*.log")):
        failure = LOG_FAILURES.search(log.read_text(errors="replace"))
        if failure:
            print(f"drc_summary: FAIL {log} reports '{failure.group(0).strip()[:120]}'")
            return 1

    total = Counter()
    kit_total = Counter()
    worst = {}
    for path in reports:
        try:
            counts, values, kit = read_report(path, args.kit_cells)
        except (ElementTree.ParseError, ValueError) as error:
            print(f"drc_summary: FAIL {error}")
            return 1
        total.update(counts)
        kit_total.update(kit)
        for category, numbers in values.items():
            worst[category] = max(numbers + [worst.get(category, float("-inf"))])
        print(f"report {path.name:48s} {sum(counts.values()):8d} markers")

    for category, count in sorted(total.items()):
        extra = f"  largest value {worst[category]:.1f}" if category in worst else ""
        print(f"rule   {category:48s} {count:8d}{extra}")

    for place, count in sorted(kit_total.items()):
        print(f"kit    {place:48s} {count:8d}  inside the kit's macro layout, not counted")

    markers = sum(total.values())
    verdict = "PASS" if markers == 0 else "FAIL"
    print(f"drc_summary: {verdict} {args.deck} deck, {len(reports)} reports, {markers} markers")
    return 0 if markers == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
