#!/usr/bin/env python3
# ============================================================================
# check_floorplan_lr.py: hist_part_lr against its floorplan and spare targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import check_floorplan as released

ROOT = released.ROOT
SETTINGS = [ROOT / "flow/part/settings.tcl", ROOT / "flow/lr/settings.tcl"]
SRAM = "RM_IHPSG13_2P_1024x16_c2_bm_bist"
SRAM_LEF = released.PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"
LEFS = [released.PLATFORM / "lef/sg13g2_stdcell.lef", SRAM_LEF]

SITE = 0.48
ROW = 3.78
GAP_TOLERANCE = 1.0
READ_PIN = "A_DOUT"

# A read-data register counts as at its pin within this distance, centre to
# pin, once repair and legalization have moved it
READ_REACH = 30.0

# Share of each lane's cells that must stand in the lane channel
LANE_SHARE = 0.95

TIES = ("sg13g2_tielo", "sg13g2_tiehi")
OUTPUTS = {"X", "Y", "Q", "L_LO", "L_HI"}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings():
    values = {}
    for path in SETTINGS:
        values.update(released.read_settings(path))
    return values


def read_pin_x(path, prefix):
    """Centre x of each pin of the SRAM whose name starts with prefix."""
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1] if words[1].startswith(prefix) else None
        elif name and words[:1] == ["RECT"] and name not in pins:
            pins[name] = (float(words[1]) + float(words[3])) / 2
    return pins


def lane_of(name):
    match = re.match(r"(g_pixel\[\d+\]\.u_lane)\.", name)
    return match.group(1) if match else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_rows(report, boxes, rows, core, settings, height):
    upper_y = core[1] + -(-(height + float(settings["channel_height"])) // ROW) * ROW
    wrong = []
    for row, names in rows.items():
        want = core[1] if row == "lower" else upper_y
        wrong += [f"{n} at y {boxes[n][1]:.2f}, not {want:.2f}" for n in names
                  if abs(boxes[n][1] - want) > 0.005]
    report.check("sram rows", not wrong,
                 f"lower row at {core[1]:.2f}, upper at {upper_y:.2f}" if not wrong else wrong[0])


def check_gap_blockages(report, design, boxes, rows):
    wrong = []
    for row, names in rows.items():
        west, east = sorted(names, key=lambda n: boxes[n][0])
        gap = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
        covered = any(b[0] <= gap[0] + 0.01 and b[1] <= gap[1] + 0.01 and b[2] >= gap[2] - 0.01
                      and b[3] >= gap[3] - 0.01 for b in design["blockages"])
        if not covered:
            wrong.append(f"the {row} gap")
    report.check("gap blockages", not wrong,
                 "a soft blockage over each gap" if not wrong else f"no soft blockage over {wrong[0]}")


def check_lanes(report, design, macros, boxes, rows, core):
    """Each lane in the channel, and its read-data registers at the A_DOUT
    pins of the SRAM that they read."""
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net
    pin_x = read_pin_x(SRAM_LEF, READ_PIN + "[")
    lower_top = max(boxes[n][3] for n in rows["lower"])
    upper_bottom = min(boxes[n][1] for n in rows["upper"])

    far = []
    read_registers = 0
    lanes_of_srams = {}
    for sram, box in boxes.items():
        facing_y = box[3] if sram in rows["lower"] else box[1]
        for pin, offset in pin_x.items():
            net = pin_net.get((sram, pin))
            sinks = [inst for inst, p in design["nets"].get(net, [])
                     if inst != sram and p == "D" and inst in components]
            for inst in sinks:
                read_registers += 1
                lanes_of_srams.setdefault(sram, set()).add(lane_of(inst))
                cell = released.box_of(components[inst], macros)
                centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
                reach = abs(centre[0] - (box[0] + offset)) + abs(centre[1] - facing_y)
                if reach > READ_REACH:
                    far.append(f"{inst} {reach:.1f} um from {sram}/{pin}")
    report.check("read-data registers", read_registers == 64 and not far,
                 f"{read_registers - len(far)} of {read_registers} within {READ_REACH:g} um of their A_DOUT pins"
                 + (f", {len(far)} further, such as {far[0]}" if far else ""))
    paired = all(len(lanes) == 1 and None not in lanes for lanes in lanes_of_srams.values())
    report.check("lane pairing", paired and len(lanes_of_srams) == 4,
                 ", ".join(f"{s} read by {sorted(str(l) for l in lanes)}" for s, lanes in
                           sorted(lanes_of_srams.items())))

    outside = {}
    total = {}
    for name, component in components.items():
        lane = lane_of(name)
        if lane is None or component["x"] is None:
            continue
        cell = released.box_of(component, macros)
        total[lane] = total.get(lane, 0) + 1
        if not (lower_top <= cell[1] and cell[3] <= upper_bottom):
            outside[lane] = outside.get(lane, 0) + 1
    shares = {lane: 1 - outside.get(lane, 0) / count for lane, count in total.items()}
    low = sorted((share, lane) for lane, share in shares.items() if share < LANE_SHARE)
    report.check("lanes in channel", len(total) == 4 and not low,
                 f"{len(total)} lanes, least share in the channel "
                 + (f"{min(shares.values()):.1%}" if shares else "none")
                 + (f" ({low[0][1]})" if low else ""))


def check_spares(report, design, macros, boxes, rows, core, settings):
    components = design["components"]
    prefix = settings["spare_prefix"]
    cells = settings["spare_cells"]
    columns, grid_rows = int(settings["spare_columns"]), int(settings["spare_rows"])
    spares = {n: c for n, c in components.items() if n.startswith(prefix)}
    logic = {n: c for n, c in spares.items() if c["master"] not in TIES}
    groups = columns * grid_rows
    wrong_masters = sorted({c["master"] for c in logic.values()} - set(cells))
    counts = {master: sum(c["master"] == master for c in logic.values()) for master in cells}
    report.check("spare count", all(v == groups for v in counts.values()) and not wrong_masters,
                 f"{len(logic)} cells in {groups} groups, "
                 + ", ".join(f"{v} {m}" for m, v in counts.items())
                 + (f", unexpected {wrong_masters[0]}" if wrong_masters else ""))

    # Every cell of a spare's kind that carries the prefix is counted above,
    # so a spare renamed out of the prefix shows as a missing one
    fixed = [n for n, c in spares.items() if c["status"] != "FIXED"]
    report.check("spares fixed", spares and not fixed,
                 f"{len(spares)} spare cells and ties" + (f", {fixed[0]} is {spares[fixed[0]]['status']}"
                                                        if fixed else ", all FIXED"))

    lower_top = max(boxes[n][3] for n in rows["lower"])
    upper_bottom = min(boxes[n][1] for n in rows["upper"])
    upper_top = max(boxes[n][3] for n in rows["upper"])
    west, east = sorted(rows["lower"], key=lambda n: boxes[n][0])
    gap = (boxes[west][2], boxes[east][0])
    region = (core[0], upper_top + float(settings["macro_halo"]), core[2], core[3])
    misplaced = []
    cells_of_grid = {}
    for name, component in spares.items():
        box = released.box_of(component, macros)
        if box[3] > lower_top and box[1] < upper_bottom:
            misplaced.append(f"{name} in the lane channel")
        elif box[1] < upper_top and box[2] > gap[0] and box[0] < gap[1]:
            misplaced.append(f"{name} in a gap")
        elif box[1] < region[1] - 1e-6:
            misplaced.append(f"{name} south of the logic region")
        if name in logic:
            column = int((box[0] - region[0]) / ((region[2] - region[0]) / columns))
            row = int((box[1] - region[1]) / ((region[3] - region[1]) / grid_rows))
            cells_of_grid.setdefault((column, row), set()).add(name.split("_")[1])
    uneven = [cell for cell, members in cells_of_grid.items() if len(members) != 1]
    report.check("spare positions", not misplaced and not uneven and len(cells_of_grid) == groups,
                 f"{len(cells_of_grid)} of {groups} cells of a {columns} by {grid_rows} grid over the logic region"
                 + (f", {misplaced[0]}" if misplaced else "")
                 + (f", {len(uneven)} grid cells hold other than one group" if uneven else ""))

    drivers = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst in components and pin in OUTPUTS:
                drivers.setdefault(net, []).append(inst)
    pin_net = {member: net for net, members in design["nets"].items() for member in members}
    faults = []
    for name, component in logic.items():
        pins = [(pin, net) for (inst, pin), net in pin_net.items() if inst == name]
        for pin, net in pins:
            members = design["nets"][net]
            if pin in OUTPUTS:
                if len(members) > 1:
                    faults.append(f"{name}/{pin} drives {net}")
            elif pin == "CLK":
                if any(components.get(d, {}).get("master") in TIES for d in drivers.get(net, [])):
                    faults.append(f"{name}/CLK on a tie")
            else:
                tie = [d for d in drivers.get(net, []) if components[d]["master"] in TIES]
                want = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
                if len(tie) != 1 or components[tie[0]]["master"] != want or not tie[0].startswith(prefix):
                    faults.append(f"{name}/{pin} on {net}, not on a spare {want}")
                elif any(not inst.startswith(prefix) for inst, _ in members if inst != "PIN"):
                    faults.append(f"{net} of {name}/{pin} reaches a cell outside the spares")
        connected = {pin for pin, _ in pins}
        master = component["master"]
        if master.startswith("sg13g2_dfrbpq") and "CLK" not in connected:
            faults.append(f"{name}/CLK open")
    report.check("spare pins", not faults,
                 "inputs tied, flip-flop clocks on the tree, outputs open" if not faults
                 else f"{len(faults)} faults, such as {faults[0]}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed hist_part_lr against its targets.")
    parser.add_argument("def_file", help="placed or routed DEF of hist_part_lr")
    args = parser.parse_args()

    missing = [str(p) for p in [Path(args.def_file), *SETTINGS, *LEFS] if not p.exists()]
    if missing:
        print(f"FAIL  cannot run, missing {', '.join(missing)}")
        return 1

    released.SRAM = SRAM
    settings = read_settings()
    macros = released.read_lef_macros(LEFS)
    design = released.read_def(args.def_file)
    if not design["rows"]:
        print("FAIL  cannot run, the DEF has no rows")
        return 1
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + ROW)
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    if unknown:
        print(f"FAIL  cannot run, no LEF size for {', '.join(unknown)}")
        return 1

    width, height = macros[SRAM]["size"]
    released.GAP_TARGET = round((core[2] - core[0] - 2 * width) // SITE * SITE, 2)
    released.GAP_TOLERANCE = GAP_TOLERANCE

    # The spares are no scan flops and belong to no chain, so the released
    # scan check sees the partition without them
    prefix = settings["spare_prefix"]
    scan_view = dict(design)
    scan_view["components"] = {n: c for n, c in design["components"].items() if not n.startswith(prefix)}

    report = released.Report()
    released.check_utilization(report, design, macros, core, float(settings["target_util"]))
    placed = released.check_macros(report, design, settings, macros, core)
    if placed:
        boxes, rows = placed
        check_rows(report, boxes, rows, core, settings, height)
        released.check_halos(report, design, macros, boxes, float(settings["macro_halo"]))
        check_gap_blockages(report, design, boxes, rows)
        released.check_pins(report, design, settings, boxes, rows, core)
        check_lanes(report, design, macros, boxes, rows, core)
        check_spares(report, design, macros, boxes, rows, core, settings)
    released.check_layers(report, design, settings)
    released.check_scan(report, scan_view, settings)

    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
