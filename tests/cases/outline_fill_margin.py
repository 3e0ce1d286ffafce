# Small block with fill half a spacing from its edges

import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from outline import layer_names  # noqa: E402

arguments = sys.argv[1:]
unspoiled = "--unspoiled" in arguments
if unspoiled:
    arguments.remove("--unspoiled")
if len(arguments) != 1:
    raise SystemExit("usage: outline_fill_margin.py [--unspoiled] FOLDER")
folder = arguments[0]
os.makedirs(folder, exist_ok=True)
numbers = {name: pair for pair, name in layer_names().items()}
width, height = 100.0, 40.0

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("ste")


def draw(name, left, bottom, right, top_edge):
    top.shapes(layout.layer(*numbers[name])).insert(kdb.DBox(left, bottom, right, top_edge))


# Draw the boundary and a signal pin that ends flush with the north edge
draw("prBoundary.boundary", 0.0, 0.0, width, height)
draw("Metal2.drawing", 50.0, height - 0.72, 50.2, height)
draw("Metal2.pin", 50.0, height - 0.72, 50.2, height)
top.shapes(layout.layer(*numbers["Metal2.text"])).insert(kdb.DText("dn_valid", 50.1, height - 0.36))

# Draw the no-fill markers over the whole outline, which must pass on every edge
for layer in ("Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    draw(f"{layer}.nofill", 0.0, 0.0, width, height)

# Draw fill half the fill-to-other spacing inside one edge each
# Without the fault each shape ends exactly its whole spacing inside, which must pass.
share = 1.0 if unspoiled else 0.5
metal2_left = 0.42 * share
draw("Metal2.filler", metal2_left, 10.0, metal2_left + 1.0, 11.0)
topmetal1_top = height - 3.0 * share
draw("TopMetal1.filler", 30.0, topmetal1_top - 5.0, 35.0, topmetal1_top)
activ_bottom = 1.1 * share
draw("Activ.filler", 60.0, activ_bottom, 63.0, activ_bottom + 3.0)
gatpoly_right = width - 1.1 * share
draw("GatPoly.filler", gatpoly_right - 3.0, 20.0, gatpoly_right, 23.0)
layout.write(os.path.join(folder, "ste.gds"))

# Write the outline
with open(os.path.join(folder, "ste.def"), "w") as file:
    file.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN ste ;\nUNITS DISTANCE MICRONS 1000 ;\n"
               f"DIEAREA ( 0 0 ) ( {width * 1000:.0f} {height * 1000:.0f} ) ;\nEND DESIGN\n")

# Write the abstract, with every filled layer obstructed over the outline
with open(os.path.join(folder, "ste.lef"), "w") as file:
    file.write(f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO ste
  FOREIGN ste 0 0 ;
  CLASS BLOCK ;
  SIZE {width:.2f} BY {height:.2f} ;
  PIN dn_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 50.00 {height - 0.72:.2f} 50.20 {height:.2f} ;
    END
  END dn_valid
  OBS
    LAYER Metal2 ;
      RECT 0.00 0.00 {width:.2f} {height:.2f} ;
    LAYER TopMetal1 ;
      RECT 0.00 0.00 {width:.2f} {height:.2f} ;
  END
END ste

END LIBRARY
""")

# List the misses that the check must report
expected = os.path.join(folder, "expected_misses")
if unspoiled:
    if os.path.exists(expected):
        os.remove(expected)
else:
    with open(expected, "w") as file:
        file.write("Activ.filler \\(1/22\\): 1 shape ends 0.550 um inside the south edge, 1.100 um needed$\n"
                   "GatPoly.filler \\(5/22\\): 1 shape ends 0.550 um inside the east edge, 1.100 um needed$\n"
                   "Metal2.filler \\(10/22\\): 1 shape ends 0.210 um inside the west edge, 0.420 um needed$\n"
                   "TopMetal1.filler \\(126/22\\): 1 shape ends 1.500 um inside the north edge, 3.000 um needed$\n")
print(f"wrote {'the unspoiled' if unspoiled else 'the spoiled'} block into {folder}")
