# ============================================================================
# gds_image.py: picture of the block from its merged GDS
# ============================================================================

# Run by KLayout with -rd gds, top, block, out and pixel (um).

import sys

import numpy
import pya

BACKGROUND = "#0d1117"
BLOCK_FILL = "#172030"
OUTLINE = "#7d8fa6"

# Cells show by their active area, green in the logic and amber in the SRAM
# arrays. Filler and decap cells are left out, so the logic stands apart
# from the empty rows around it.
ACTIVE = "1/0"
SRAM_MARK = "25/0"
FILLERS = ("sg13g2_fill_*", "sg13g2_decap_*")
LOGIC_COLOUR = "#43c66f"
SRAM_COLOUR = ("#e3a33b", 0.30)
ARRAY_COLOUR = "#f2c14e"

# Metal4 and the TopMetal2 supply, drawn last and partly transparent
WIRES = [
    ("50/0", "#4d8fd6", 0.55),
    ("134/0", "#c7ccd4", 0.25),
]

# Active area fills about half of a cell's footprint, so its cover is
# doubled to reach full colour in dense logic.
ACTIVE_GAIN = 2.0


def stop(message):
    print("ERROR:", message)
    sys.exit(1)


def colour(text):
    return numpy.array([int(text[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def coverage(region, origin, step, columns, rows):
    """Covered share of each pixel, top row first."""
    area = region.rasterize(origin, pya.Vector(step, step), pya.Vector(step, step), columns, rows)
    return numpy.clip(numpy.array(area, dtype=float)[::-1] / (step * step), 0.0, 1.0)


def blend(image, cover, text, opacity=1.0):
    alpha = (cover * opacity)[..., None]
    image *= 1.0 - alpha
    image += alpha * colour(text)


layout = pya.Layout()
layout.read(gds)
cell = layout.cell(top)
if cell is None:
    stop(f"{gds} has no cell {top}")


def layer_region(spec, skipped=()):
    number, datatype = (int(v) for v in spec.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        stop(f"{gds} has no layer {spec}")
    shapes = cell.begin_shapes_rec(index)
    for pattern in skipped:
        shapes.unselect_cells(pattern)
    return pya.Region(shapes)


# ----------------------------------------------------------------------------
# Pixel grid
# ----------------------------------------------------------------------------

# A pixel of one row height keeps the rows in step with the pixels. Any
# other size beats against the rows and draws bands across the picture.
die = cell.bbox()
step = round(float(pixel) / layout.dbu)
columns = -(-die.width() // step)
rows = -(-die.height() // step)
grid = (die.p1, step, columns, rows)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

boxes = [instance.bbox() for instance in cell.each_inst() if instance.cell.name == block]
if not boxes:
    stop(f"{top} holds no instance of {block}")
block_region = pya.Region()
for box in boxes:
    block_region.insert(box)

image = numpy.empty((rows, columns, 3))
image[:] = colour(BACKGROUND)
blend(image, coverage(block_region, *grid), BLOCK_FILL)

# ----------------------------------------------------------------------------
# Cells and SRAMs
# ----------------------------------------------------------------------------

active = numpy.clip(coverage(layer_region(ACTIVE, FILLERS), *grid) * ACTIVE_GAIN, 0.0, 1.0)
sram = coverage(layer_region(SRAM_MARK), *grid)
blend(image, active * (1.0 - sram), LOGIC_COLOUR)
blend(image, sram, *SRAM_COLOUR)
blend(image, active * sram, ARRAY_COLOUR)

# ----------------------------------------------------------------------------
# Wires and outlines
# ----------------------------------------------------------------------------

for spec, text, opacity in WIRES:
    blend(image, coverage(layer_region(spec), *grid), text, opacity)

edge = colour(OUTLINE)
for box in boxes:
    x0 = (box.left - die.left) // step
    x1 = min((box.right - die.left) // step, columns - 1)
    y0 = rows - 1 - min((box.top - die.bottom) // step, rows - 1)
    y1 = rows - 1 - (box.bottom - die.bottom) // step
    image[y0:y1 + 1, [x0, x1]] = edge
    image[[y0, y1], x0:x1 + 1] = edge

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

# Levels are rounded to steps of 16 to keep the file small
pixels = (numpy.round(image / 16.0) * 16.0).clip(0, 255).astype(numpy.uint32)
packed = (0xff << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
buffer = pya.PixelBuffer(columns, rows)
for y in range(rows):
    line = packed[y].tolist()
    for x in range(columns):
        buffer.set_pixel(x, y, line[x])
buffer.write_png(out)
print(f"wrote {out}, {columns} x {rows} pixels of {step * layout.dbu:.2f} um")
