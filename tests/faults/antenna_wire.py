# ============================================================================
# antenna_wire.py: inverter with a long Metal1 antenna
# ============================================================================

# Run by KLayout with -rd cells (the kit's cell GDS) and -rd out. The wire
# of 1 mm on the inverter's input gives an antenna ratio of about 660, which
# every antenna deck must report.

import pya

library = pya.Layout()
library.read(cells)

layout = pya.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_wire")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(library.cell("sg13g2_inv_1"))
top.insert(pya.CellInstArray(inverter.cell_index(), pya.Trans(0, 0)))

metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.Box(-1000000, 1600, 560, 1760))
layout.write(out)
