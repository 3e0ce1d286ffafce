# Small block with a strap past its outline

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
    raise SystemExit("usage: outline_shape_outside.py [--unspoiled] FOLDER")
folder = arguments[0]
os.makedirs(folder, exist_ok=True)
numbers = {name: pair for pair, name in layer_names().items()}
width, height = 100.0, 40.0

layout = kdb.Layout()
layout.dbu = 0.001


def draw(cell, name, left, bottom, right, top):
    cell.shapes(layout.layer(*numbers[name])).insert(kdb.DBox(left, bottom, right, top))


# Draw a well tap whose NWell overhangs its boundary by 0.24 um, as the kit's cells do
tap = layout.create_cell("tap")
draw(tap, "NWell.drawing", -0.24, 1.8, 1.2, 3.9)
draw(tap, "Activ.drawing", 0.2, 2.2, 0.8, 3.4)
draw(tap, "Metal1.drawing", 0.0, 3.56, 0.96, 4.0)

# Place it on the west edge, where its NWell crosses the outline
top = layout.create_cell("ste")
tap_x = 10.0 if unspoiled else 0.0
top.insert(kdb.DCellInstArray(tap.cell_index(), kdb.DTrans(tap_x, 20.0)))

# Draw a rail, a wire and a signal pin that ends flush with the north edge
draw(top, "prBoundary.boundary", 0.0, 0.0, width, height)
draw(top, "Metal1.drawing", 1.44, 10.0, width - 1.44, 10.44)
draw(top, "Metal3.drawing", 5.0, 30.0, 80.0, 30.2)
draw(top, "Metal2.drawing", 50.0, height - 0.72, 50.2, height)
draw(top, "Metal2.pin", 50.0, height - 0.72, 50.2, height)
top.shapes(layout.layer(*numbers["Metal2.text"])).insert(kdb.DText("dn_valid", 50.1, height - 0.36))

# Draw a TopMetal1 strap that runs 0.63 um past the north and south edges, or ends 1 um inside them
overhang = -1.0 if unspoiled else 0.63
draw(top, "TopMetal1.drawing", 20.0, -overhang, 24.0, height + overhang)
draw(top, "TopMetal1.pin", 20.0, -overhang, 24.0, height + overhang)
layout.write(os.path.join(folder, "ste.gds"))

# Write the outline
with open(os.path.join(folder, "ste.def"), "w") as file:
    file.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN ste ;\nUNITS DISTANCE MICRONS 1000 ;\n"
               f"DIEAREA ( 0 0 ) ( {width * 1000:.0f} {height * 1000:.0f} ) ;\nEND DESIGN\n")

# Write the abstract, with the strap as drawn and a Metal3 obstruction that stops 20 um short of the wire
metal3_right = width if unspoiled else 60.0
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
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 20.00 {-overhang:.2f} 24.00 {height + overhang:.2f} ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 {width:.2f} {height:.2f} ;
    LAYER Metal2 ;
      RECT 0.00 0.00 {width:.2f} {height:.2f} ;
    LAYER Metal3 ;
      RECT 0.00 0.00 {metal3_right:.2f} {height:.2f} ;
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
        file.write("NWell.drawing \\(31/0\\): 0 own shapes and 1 instances reach up to 0.240 um past the west edge$\n"
                   "Metal1.drawing \\(8/0\\): 1 shape ends 0.000 um inside the west edge, 0.090 um needed$\n"
                   "TopMetal1.drawing \\(126/0\\): 1 own shapes and 0 instances reach up to 0.630 um past the north "
                   "and south edges$\n"
                   "TopMetal1.pin \\(126/2\\): 1 own shapes and 0 instances reach up to 0.630 um past the north "
                   "and south edges$\n"
                   "Metal3: the GDS reaches past the abstract on the east by 20.000 um$\n"
                   "TopMetal1: 1 abstract rectangles reach up to 0.630 um past the north and south edges$\n")
print(f"wrote {'the unspoiled' if unspoiled else 'the spoiled'} block into {folder}")
