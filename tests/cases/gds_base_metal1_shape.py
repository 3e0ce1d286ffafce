# Release GDS with one Metal1 shape changed

import sys

import klayout.db as kdb

# Lengthen the Metal1 landing of one Via1 past its pin
# The first via in the south-west whose landing can grow 0.3 um east onto bare ground takes the change, as a
# router's patch outside the pin would.
METAL1 = (8, 0)
VIA1 = (19, 0)
GROWTH_UM = 0.3

if len(sys.argv) != 3:
    raise SystemExit("usage: gds_base_metal1_shape.py RELEASE.gds SPOILED.gds")
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
metal1 = layout.find_layer(*METAL1)
via1 = layout.find_layer(*VIA1)
if metal1 is None or via1 is None:
    raise SystemExit(f"{sys.argv[1]} has no Metal1 or Via1 layer")
via_cells = {cell.cell_index() for cell in layout.each_cell()
             if not cell.shapes(via1).is_empty() and not cell.shapes(metal1).is_empty() and not cell.is_top()}
growth = int(round(GROWTH_UM / layout.dbu))
candidates = sorted((instance.bbox().bottom, instance.bbox().left, instance) for instance in top.each_inst()
                    if instance.cell_index in via_cells)
for bottom, left, instance in candidates:
    landing = kdb.Region(instance.cell.shapes(metal1)).transformed(instance.trans).bbox()
    patch = kdb.Box(landing.right, landing.bottom, landing.right + growth, landing.top)
    if (kdb.Region(layout.begin_shapes_touching(top, metal1, patch)) & kdb.Region(patch)).is_empty():
        top.shapes(metal1).insert(patch)
        break
else:
    raise SystemExit(f"no Via1 landing in {sys.argv[1]} can grow onto bare ground")
layout.write(sys.argv[2])
with open(sys.argv[2] + ".expected", "w") as file:
    file.write("^gds_base: FAIL, 1 of [0-9]+ layers below Via1 differ: 8/0,\n")
print(f"gds_base_metal1_shape: Metal1 landing of {instance.cell.name} at ({left * layout.dbu:.3f}, "
      f"{bottom * layout.dbu:.3f}) um lengthened {GROWTH_UM} um east, written to {sys.argv[2]}")
