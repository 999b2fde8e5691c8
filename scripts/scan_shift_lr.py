#!/usr/bin/env python3
# ============================================================================
# scan_shift_lr.py: scan shift with the spare cells kept off the chains
# ============================================================================

# The released check with two more rules: no spare flop on a chain, and no
# net with more than one driver, the scan outputs of the top checked by
# name.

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

def driver_counts(graph):
    """Drivers of each net of one module: its input ports, and the output
    pins of its cells and blocks, counted after the module's assigns."""
    drivers = {}
    module = graph.module
    for port in module.order:
        if module.ports[port][0] == "input":
            for bit in module.port_bits(port):
                drivers.setdefault(graph.find(bit), []).append(f"port {bit}")
    for cell, name, pins in module.instances:
        child = graph.modules.get(cell)
        for pin, bits in pins.items():
            if not bits:
                continue
            if child is not None:
                direction, pin_bits = child.ports[pin][0], child.port_bits(pin)
            else:
                direction, pin_bits = graph.directions[cell][pin]
            if direction != "output":
                continue
            for pin_bit, net in zip(pin_bits, bits):
                if not net.startswith("1'b"):
                    drivers.setdefault(graph.find(net), []).append(f"{scan_shift.plain_name(name)}.{pin_bit}")
    return drivers


def check_drivers(graphs, top):
    """Every net of every level has one driver at most, and every scan output
    of the top exactly one."""
    failures = []
    nets = 0
    for module_name, graph in graphs.items():
        for net, drivers in driver_counts(graph).items():
            nets += 1
            if len(drivers) > 1:
                failures.append(f"drivers: FAIL, net {net} of {module_name} has {len(drivers)} drivers: "
                                f"{', '.join(sorted(drivers))}")
    graph = graphs[top]
    counts = driver_counts(graph)
    outputs = [bit for port in graph.module.order if port.startswith("scan_out")
               for bit in graph.module.port_bits(port)]
    if not outputs:
        failures.append(f"drivers: FAIL, {top} has no scan_out port to check")
    for bit in outputs:
        found = counts.get(graph.find(bit), [])
        if len(found) != 1:
            failures.append(f"drivers: FAIL, {bit} has {len(found)} drivers: {', '.join(sorted(found)) or 'none'}")
    passes = [] if failures else [f"drivers: PASS, {nets} nets with one driver at most, "
                                  f"{len(outputs)} scan outputs with one each"]
    return failures, passes


def check_contents(args, graphs, chains):
    failures, passes = released_check_contents(args, graphs, chains)
    driver_failures, driver_passes = check_drivers(graphs, args.top)
    failures += driver_failures
    passes += driver_passes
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
