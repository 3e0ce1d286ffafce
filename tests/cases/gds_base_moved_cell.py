# Release GDS with one cell moved

import sys

import klayout.db as kdb

# Move the south-west logic cell one site east
SITE_UM = 0.48
SKIPPED = ("fill", "decap", "tap", "antenna")

if len(sys.argv) != 3:
    raise SystemExit("usage: gds_base_moved_cell.py RELEASE.gds SPOILED.gds")
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
candidates = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_") and not any(word in name for word in SKIPPED):
        box = instance.bbox()
        candidates.append((box.bottom, box.left, name, instance))
if not candidates:
    raise SystemExit(f"no logic cell in {sys.argv[1]}")
bottom, left, name, instance = min(candidates, key=lambda entry: entry[:3])
shift = int(round(SITE_UM / layout.dbu))
instance.transform(kdb.Trans(shift, 0))
layout.write(sys.argv[2])
with open(sys.argv[2] + ".expected", "w") as file:
    file.write(f"^gds_base: fix only: {name} at \n")
print(f"gds_base_moved_cell: {name} at ({left * layout.dbu:.3f}, {bottom * layout.dbu:.3f}) um moved "
      f"{SITE_UM} um east, written to {sys.argv[2]}")
