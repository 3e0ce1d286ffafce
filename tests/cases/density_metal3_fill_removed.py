# Release GDS with the Metal3 fill taken out of one window

import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from outline import layer_names  # noqa: E402

# The kit's window (MFil.h_w) and its lower limit (MFil.h)
WINDOW = 800.0
LIMIT = 0.25

if len(sys.argv) != 3:
    raise SystemExit("usage: density_metal3_fill_removed.py RELEASE.gds SPOILED.gds")
source, target = sys.argv[1:]
numbers = {name: pair for pair, name in layer_names().items()}

layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
drawn = layout.find_layer(*numbers["Metal3.drawing"])
fill = layout.find_layer(*numbers["Metal3.filler"])
if drawn is None or fill is None or top.bbox(fill).empty():
    raise SystemExit(f"cannot spoil {source}: it has no Metal3 fill")
die = kdb.Box()
for name in ("prBoundary.drawing", "prBoundary.boundary"):
    index = layout.find_layer(*numbers[name])
    if index is not None and die.empty():
        die = top.bbox(index)
if die.empty():
    raise SystemExit(f"cannot spoil {source}: it has no placement boundary")

# Find the window of the kit's grid on the south edge with the least Metal3 wiring
window = int(round(WINDOW / dbu))
candidates = []
for left in range(die.left, die.right - window + 1, window // 2):
    box = kdb.Box(left, die.bottom, left + window, die.bottom + window)
    wiring = kdb.Region(top.begin_shapes_rec_touching(drawn, box)) & kdb.Region(box)
    candidates.append((wiring.area() / box.area(), box))
    print(f"density_metal3_fill_removed: Metal3 wiring {candidates[-1][0] * 100:.2f}% in "
          f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um",
          flush=True)
wiring, box = min(candidates, key=lambda candidate: candidate[0])
if wiring >= LIMIT - 0.02:
    raise SystemExit(f"cannot spoil {source}: its sparsest window holds {wiring * 100:.2f}% Metal3 wiring")

# Take the fill out of that window
# The fill outside the window is flattened before the fill layer of every cell is cleared, so that fill in
# cells of its own goes too. A region read from the layout follows later edits of it, so the difference is
# taken first.
kept = kdb.Region(top.begin_shapes_rec(fill)) - kdb.Region(box)
kept.flatten()
taken = kdb.Region(top.begin_shapes_rec(fill)).area() - kept.area()
for cell in layout.each_cell():
    cell.shapes(fill).clear()
top.shapes(fill).insert(kept)
if top.bbox(fill).empty() or not taken:
    raise SystemExit(f"cannot spoil {source}: no Metal3 fill left outside the window, or none in it")
layout.write(target)

place = (f"\\({box.left * dbu:.3f}, {box.bottom * dbu:.3f}\\) to "
         f"\\({box.right * dbu:.3f}, {box.top * dbu:.3f}\\) um")
with open(f"{target}.expected", "w") as expected:
    expected.write("^MISS: Metal3: [0-9]+ of [0-9]+ windows below 25\\.0% \\(MFil\\.h\\)\n")
    expected.write(f"^window: Metal3 [0-9.]+% below MFil\\.h at {place}$\n")
print(f"density_metal3_fill_removed: {taken * dbu * dbu:.0f} um2 of Metal3 fill taken out of "
      f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, "
      f"whose wiring covers {wiring * 100:.2f}%, in {target}")
