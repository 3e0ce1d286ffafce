# Release GDS with one Activ fill shape missing

import sys

import klayout.db as kdb

# Take away the south-west Activ fill shape
# A fix that drew its Activ fill anew, in place of taking the release's, could differ so.
ACTIV_FILL = (1, 22)

if len(sys.argv) != 3:
    raise SystemExit("usage: gds_base_activ_fill.py RELEASE.gds SPOILED.gds")
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
index = layout.find_layer(*ACTIV_FILL)
shapes = [] if index is None else list(top.shapes(index).each())
if not shapes:
    raise SystemExit(f"{sys.argv[1]} has no Activ fill in its top cell")
shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left))
box = shape.bbox()
top.shapes(index).erase(shape)
layout.write(sys.argv[2])
with open(sys.argv[2] + ".expected", "w") as file:
    file.write("^gds_base: FAIL, 1 of [0-9]+ layers below Via1 differ: 1/22,\n")
print(f"gds_base_activ_fill: Activ fill at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) um "
      f"taken away, written to {sys.argv[2]}")
