# ============================================================================
# sram_pair.py: the kit's SRAM alone, in both row orientations
# ============================================================================

# Run by KLayout with -rd sram (the kit's GDS), -rd name and -rd out. The
# two copies face each other as in the partition's rows, and a corner mark
# makes the die larger than 1 mm2, so that the deck runs as on the block.

import pya

layout = pya.Layout()
layout.read(sram)
macro = layout.cell(name)
top = layout.create_cell("sram_pair")


def microns(value):
    return int(round(value / layout.dbu))


top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans(pya.Trans.R0, 0, microns(400))))
top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans(pya.Trans.M0, 0, microns(300))))
top.shapes(layout.layer(8, 0)).insert(pya.Box(microns(1100), microns(1100), microns(1101), microns(1101)))

options = pya.SaveLayoutOptions()
options.add_cell(top.cell_index())
layout.write(out, options)
