# Release GDS with the Metal3 no-fill marker cut short

import sys

import klayout.db as kdb

# Pull the Metal3 marker 1 um back from the east edge
# Metal3 lies above Via1, where the compare passes every other datatype over, so only its marker compare sees this.
METAL3_MARKER = (30, 23)
CUT_UM = 1.0

if len(sys.argv) != 3:
    raise SystemExit("usage: gds_base_metal3_marker.py RELEASE.gds SPOILED.gds")
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
index = layout.find_layer(*METAL3_MARKER)
shapes = [] if index is None else [shape for shape in top.shapes(index).each() if shape.is_box()]
if len(shapes) != 1:
    raise SystemExit(f"{sys.argv[1]} has {len(shapes)} Metal3 no-fill boxes in its top cell, one expected")
box = shapes[0].box
shapes[0].box = kdb.Box(box.left, box.bottom, box.right - int(round(CUT_UM / layout.dbu)), box.top)
layout.write(sys.argv[2])
with open(sys.argv[2] + ".expected", "w") as file:
    file.write("^gds_base: FAIL, 1 of [0-9]+ layers below Via1 differ: 30/23,\n")
print(f"gds_base_metal3_marker: Metal3 no-fill marker cut {CUT_UM} um short at its east edge, "
      f"written to {sys.argv[2]}")
