# Release GDS with all its fill taken out

import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from outline import layer_names  # noqa: E402

if len(sys.argv) != 3:
    raise SystemExit("usage: density_no_fill.py RELEASE.gds SPOILED.gds")
source, target = sys.argv[1:]

layout = kdb.Layout()
layout.read(source)
removed = 0
for pair, name in layer_names().items():
    index = layout.find_layer(*pair)
    if not name.endswith(".filler") or index is None:
        continue
    for cell in layout.each_cell():
        removed += cell.shapes(index).size()
        cell.shapes(index).clear()
if not removed:
    raise SystemExit(f"cannot spoil {source}: it has no fill")
layout.write(target)

# Expect the routing layers and TopMetal1 under their global limits (Mn.j, TM1.c), as in release 1.4
with open(f"{target}.expected", "w") as expected:
    for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
        expected.write(f"^MISS: {name}: global density [0-9.]+% below 35\\.0% \\(Mn\\.j\\)$\n")
    expected.write("^MISS: TopMetal1: global density [0-9.]+% below 25\\.0% \\(TM1\\.c\\)$\n")
print(f"density_no_fill: {removed} fill shapes taken out, in {target}")
