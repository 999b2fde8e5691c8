#!/usr/bin/env python3
# ============================================================================
# scan_shift_lr.py: scan shift with the spare cells kept off the chains
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

SPARE_PREFIX = "spare_"

released_check_contents = scan_shift.check_contents


def is_spare(name):
    return scan_shift.plain_name(name).startswith(SPARE_PREFIX)


# ----------------------------------------------------------------------------
# Flop count
# ----------------------------------------------------------------------------

# The spare flip-flops are plain flops by design, so they leave the count of
# flops without scan. A spare flop that was swapped to a scan flop still
# counts, and must then be on no chain.
def count_flops(graphs, module_name):
    scan = plain = 0
    for cell, name, pins in graphs[module_name].module.instances:
        if cell in graphs:
            inner_scan, inner_plain = count_flops(graphs, cell)
            scan += inner_scan
            plain += inner_plain
        elif scan_shift.is_scan_flop(pins):
            scan += 1
        elif scan_shift.PLAIN_FLOP.search(cell) and is_spare(name):
            continue
        elif scan_shift.PLAIN_FLOP.search(cell):
            plain += 1
    return scan, plain


def count_spares(graphs, module_name):
    flops = cells = 0
    for cell, name, pins in graphs[module_name].module.instances:
        if cell in graphs:
            inner_flops, inner_cells = count_spares(graphs, cell)
            flops += inner_flops
            cells += inner_cells
        elif is_spare(name):
            cells += 1
            flops += bool(scan_shift.PLAIN_FLOP.search(cell) or scan_shift.is_scan_flop(pins))
    return flops, cells


# ----------------------------------------------------------------------------
# Chain contents
# ----------------------------------------------------------------------------

def check_contents(args, graphs, chains):
    failures, passes = released_check_contents(args, graphs, chains)
    flops, cells = count_spares(graphs, args.top)
    if cells == 0:
        failures.append(f"spare cells: FAIL, no instance named {SPARE_PREFIX}* in {args.top}, so none can be checked")
        return failures, passes
    for bit, chain in enumerate(chains):
        chained = [member for member in chain.members if member.split("/")[-1].startswith(SPARE_PREFIX)]
        if chained:
            noun = "spare flop" if len(chained) == 1 else "spare flops"
            failures.append(f"chain {bit}: FAIL, {len(chained)} {noun} on it, such as {chained[0]}")
    passes.append(f"spare cells: PASS, {cells} instances with ties, {flops} of them flops, none on a chain")
    return failures, passes


scan_shift.count_flops = count_flops
scan_shift.check_contents = check_contents

if __name__ == "__main__":
    if not any(word in sys.argv for word in ("--clock-chain", "--on-chain", "--spread")):
        print("scan_shift_lr: give --clock-chain, --on-chain or --spread, which the spare check runs with")
        sys.exit(2)
    sys.exit(scan_shift.main())
