# ============================================================================
# gds.py: merge the top's DEF with the cell and partition layouts
# ============================================================================

# Run by KLayout with -rd tech, def_file, lefs, cells, blocks, top and out.

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# The layer map is named relative to the technology file, not to the DEF
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), map_file)

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells from the views are emptied and filled from their own layouts. The
# top's vias are renamed first, so that the partition's vias of the same
# name cannot replace them.
cleared = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = top + "_" + cell.name
    else:
        cell.clear()
        cleared.append(cell.name)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split() + blocks.split():
    print("merging", path)
    layout.read(path, merge)

# The kit's SRAM holds some empty cells of its own, so only the cells taken
# from the views have to be filled.
errors = 0
for name in cleared:
    if layout.cell(name).is_empty():
        print("ERROR: cell", name, "has no layout")
        errors += 1

save = pya.SaveLayoutOptions()
save.select_cell(top_cell.cell_index())
layout.write(out, save)
print("wrote", out, "with", len(top_cell.called_cells()), "cells below", top)
sys.exit(1 if errors else 0)
