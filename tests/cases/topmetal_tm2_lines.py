# TopMetal2 lines beside a wide strap

import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from topmetal import layer_numbers  # noqa: E402

# Draw TopMetal1 straps as the grid does
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("ste")
strap_layer = layout.layer(*layer_numbers("TopMetal1")["NET,SPNET,PIN,LEFPIN,VIA"])
for index in range(6):
    x = 10.0 + 20.0 * index
    top.shapes(strap_layer).insert(kdb.DBox(x, 0.0, x + 4.0, 300.0))

# Draw a 10 um TopMetal2 strap with a 2 um line 3 um beside it for 200 um, which breaks TM2.bR, and another 2 um
# line 6 um beside it, which does not
line_layer = layout.layer(*layer_numbers("TopMetal2")["NET,SPNET,PIN,LEFPIN,VIA"])
top.shapes(line_layer).insert(kdb.DBox(0.0, 320.0, 300.0, 330.0))
top.shapes(line_layer).insert(kdb.DBox(0.0, 333.0, 200.0, 335.0))
top.shapes(line_layer).insert(kdb.DBox(0.0, 314.0, 200.0, 312.0))

os.makedirs(os.path.dirname(os.path.abspath(sys.argv[1])), exist_ok=True)
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
