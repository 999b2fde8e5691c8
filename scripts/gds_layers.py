#!/usr/bin/env python3
# ============================================================================
# gds_layers.py: two GDS files compared layer by layer
# ============================================================================
#
# A metal-only change may alter Metal1 to Metal4 and Via1 to Via3 and
# nothing else. Each cell of either file is compared with the cell of the
# same name in the other: its shapes layer by layer, as sets, and its
# instances (child, transformation, array). A cell found in one file only,
# or an instance that differs, changes every layer that the child's
# hierarchy draws on. Every layer is listed as equal or changed with the
# number of shapes that differ, and the script fails on a change outside
# the allowed layers. Layer names come from the kit's stream map; a layer
# that the map does not name keeps its number.
#
# --move-cell writes a copy of the first file with one standard cell of the
# top cell moved by a site, the check's own fault.
#
# Runs under a Python that has the klayout module.

import argparse
import re
import sys

import klayout.db as db

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}


def layer_names(path):
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) < 4 or line.startswith("#") or not words[-1].isdigit() or not words[-2].isdigit():
            continue
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        names.setdefault((int(words[-2]), int(words[-1])), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def top_cell(layout, name):
    cell = layout.cell(name) if name else layout.top_cell()
    if cell is None:
        sys.exit(f"gds_layers: FAIL, no top cell {name}")
    return cell


def cell_shapes(layout, cell):
    out = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = set(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            out[(info.layer, info.datatype)] = shapes
    return out


def cell_instances(layout, cell):
    out = set()
    for inst in cell.each_inst():
        text = f"{layout.cell(inst.cell_index).name} {inst.cplx_trans}"
        if inst.is_regular_array():
            text += f" {inst.a} {inst.b} {inst.na} {inst.nb}"
        out.add(text)
    return out


def hierarchy_layers(layout, cell, cache):
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = set(cell_shapes(layout, cell))
    for child in cell.each_child_cell():
        found |= hierarchy_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = found
    return found


def move_cell(args):
    layout = read(args.reference)
    top = top_cell(layout, args.top)
    for inst in top.each_inst():
        child = layout.cell(inst.cell_index).name
        if re.match(r"sg13g2_(?!fill|decap|antenna)", child):
            inst.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))
            layout.write(args.other)
            print(f"gds_layers: one {child} of {top.name} moved 0.48 um east in {args.other}")
            return
    sys.exit("gds_layers: no standard cell to move")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("other")
    parser.add_argument("--map", required=True, help="the kit's stream layer map")
    parser.add_argument("--top", help="top cell, else the file's own")
    parser.add_argument("--move-cell", action="store_true")
    args = parser.parse_args()
    if args.move_cell:
        move_cell(args)
        return

    names = layer_names(args.map)
    first, second = read(args.reference), read(args.other)
    top_cell(first, args.top)
    top_cell(second, args.top)

    def label(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    changed = {}
    present = set()
    cache_first, cache_second = {}, {}
    cells_first = {first.cell(index).name: first.cell(index) for index in range(first.cells())}
    cells_second = {second.cell(index).name: second.cell(index) for index in range(second.cells())}
    for name in sorted(set(cells_first) | set(cells_second)):
        a, b = cells_first.get(name), cells_second.get(name)
        if a is None or b is None:
            layout, cell, cache = (second, b, cache_second) if a is None else (first, a, cache_first)
            for key in hierarchy_layers(layout, cell, cache):
                changed[key] = changed.get(key, 0) + 1
            print(f"gds_layers: cell {name} is in one file only")
            continue
        shapes_a, shapes_b = cell_shapes(first, a), cell_shapes(second, b)
        present |= set(shapes_a) | set(shapes_b)
        for key in set(shapes_a) | set(shapes_b):
            differ = len(shapes_a.get(key, set()) ^ shapes_b.get(key, set()))
            if differ:
                changed[key] = changed.get(key, 0) + differ
        inst_a, inst_b = cell_instances(first, a), cell_instances(second, b)
        for text in inst_a ^ inst_b:
            child = text.split()[0]
            layout, cache = (first, cache_first) if text in inst_a else (second, cache_second)
            for key in hierarchy_layers(layout, layout.cell(child), cache):
                changed[key] = changed.get(key, 0) + 1
        if inst_a != inst_b:
            print(f"gds_layers: cell {name}: {len(inst_a ^ inst_b)} instances differ")

    faults = 0
    groups = {}
    for key in sorted(present | set(changed)):
        groups.setdefault(label(key), []).append(key)
    for name in sorted(groups):
        for key in groups[name]:
            count = changed.get(key, 0)
            state = f"changed, {count} shapes or instances" if count else "equal"
            print(f"layer {name:10s} {key[0]:3d}/{key[1]:<3d} {state}")
            if count and name not in ALLOWED:
                faults += 1
    masks = sorted({label(key) for key in changed})
    print(f"gds_layers: layers changed: {', '.join(masks) if masks else 'none'}")
    if faults:
        sys.exit(f"gds_layers: FAIL, {faults} layers outside Metal1 to Metal4 and Via1 to Via3 changed")
    print("gds_layers: PASS, every change lies on Metal1 to Metal4 and Via1 to Via3")


if __name__ == "__main__":
    main()
