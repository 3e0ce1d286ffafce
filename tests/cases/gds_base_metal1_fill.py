# Release GDS with one Metal1 fill shape shortened

import sys

import klayout.db as kdb

# Shorten the south-west Metal1 fill shape
# Its east end is pulled back 0.5 um, as a fix that trimmed base-layer fill for a new wire would leave it.
METAL1_FILL = (8, 22)
SHORTENING_UM = 0.5

if len(sys.argv) != 3:
    raise SystemExit("usage: gds_base_metal1_fill.py RELEASE.gds SPOILED.gds")
layout = kdb.Layout()
layout.read(sys.argv[1])
index = layout.find_layer(*METAL1_FILL)
if index is None:
    raise SystemExit(f"{sys.argv[1]} has no Metal1 fill")

# The routed database's fill stands in a cell of its own
cells = [cell for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
if len(cells) != 1:
    raise SystemExit(f"{sys.argv[1]} holds Metal1 fill in {len(cells)} cells, one expected")
cell = cells[0]
shapes = [shape for shape in cell.shapes(index).each() if shape.is_box()]
shape = min(shapes, key=lambda item: (item.box.bottom, item.box.left))
box = shape.box
shortening = int(round(SHORTENING_UM / layout.dbu))
if box.width() <= shortening:
    raise SystemExit(f"the Metal1 fill box at {box.to_dtype(layout.dbu)} um is too short to shorten")
shape.box = kdb.Box(box.left, box.bottom, box.right - shortening, box.top)
layout.write(sys.argv[2])
with open(sys.argv[2] + ".expected", "w") as file:
    file.write(f"^gds_base: FAIL, 0 of [0-9]+ layers below Via1 differ, 1 cells differ: {cell.name} on 8/22$\n")
print(f"gds_base_metal1_fill: Metal1 fill of {cell.name} at ({box.left * layout.dbu:.3f}, "
      f"{box.bottom * layout.dbu:.3f}) um shortened {SHORTENING_UM} um, written to {sys.argv[2]}")
