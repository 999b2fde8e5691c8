# ============================================================================
# merge_gds.py: DEF and cell layouts into one GDS
# ============================================================================
#
# klayout -zz -r flow/common/merge_gds.py -rd def_path=IN.def -rd top=NAME
#   -rd lyt=TECH.lyt -rd layer_map=LAYERS.map -rd lefs="A.lef B.lef"
#   -rd gds="A.gds B.gds" -rd allow_empty=REGEX -rd out=OUT.gds

import os
import re
import sys

import pya


def absolute(paths):
    return [os.path.abspath(path) for path in paths.split()]


def main():
    def_file = os.path.abspath(def_path)
    lef_files = absolute(lefs)
    gds_files = absolute(gds)

    # LEF and map paths in a .lyt count from the DEF's folder, and vias
    # whose LEF is not found are lost with only a warning, so every path is
    # given whole
    technology = pya.Technology()
    technology.load(os.path.abspath(lyt))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.map_file = os.path.abspath(layer_map)
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    if not layout.has_cell(top):
        sys.exit(f"merge_gds: {def_file} has no cell {top}")
    top_index = layout.cell(top).cell_index()

    # Cells from LEF are emptied so that the GDS layouts take their place.
    # Vias that the DEF reader drew stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    allowed = re.compile(allow_empty) if allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"merge_gds: cell {cell.name} has no layout")
            errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"merge_gds: cell {cell.name} is not placed")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} faults, {out} not written")

    merged.write(out)
    print(f"merge_gds: wrote {out} with {merged.cells()} cells")


for name in ("def_path", "top", "lyt", "layer_map", "lefs", "gds", "out"):
    if name not in globals():
        sys.exit(f"merge_gds: -rd {name}= is missing")
allow_empty = globals().get("allow_empty", "")
main()
