# Small block with supply shapes too near its edges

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
    raise SystemExit("usage: outline_supply_margin.py [--unspoiled] FOLDER")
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

# Draw the east-most VDD strap 0.32 um inside the east edge, as release 1.1 had it
# Without the fault the strap ends exactly half of TopMetal1's 1.64 um spacing inside, which must pass.
strap_right = width - (0.82 if unspoiled else 0.32)
draw("TopMetal1.drawing", strap_right - 4.0, 1.0, strap_right, height - 1.0)
draw("TopMetal1.pin", strap_right - 4.0, 1.0, strap_right, height - 1.0)
top.shapes(layout.layer(*numbers["TopMetal1.text"])).insert(kdb.DText("VDD", strap_right - 2.0, height / 2))

# Draw a rail 0.05 um from the west edge and exactly half a spacing from the east edge
rail_left = 0.09 if unspoiled else 0.05
draw("Metal1.drawing", rail_left, 10.0, width - 0.09, 10.44)

# Draw a signal wire 0.1 um from the south edge, which no pin covers
wire_bottom = 0.105 if unspoiled else 0.1
draw("Metal2.drawing", 30.0, wire_bottom, 40.0, wire_bottom + 0.2)
layout.write(os.path.join(folder, "ste.gds"))

# Write the outline
with open(os.path.join(folder, "ste.def"), "w") as file:
    file.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN ste ;\nUNITS DISTANCE MICRONS 1000 ;\n"
               f"DIEAREA ( 0 0 ) ( {width * 1000:.0f} {height * 1000:.0f} ) ;\nEND DESIGN\n")

# Write the abstract, with the strap as drawn and every layer obstructed over the outline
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
        RECT {strap_right - 4.0:.2f} 1.00 {strap_right:.2f} {height - 1.0:.2f} ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 {width:.2f} {height:.2f} ;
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
        file.write("Metal1.drawing \\(8/0\\): 1 shape ends 0.050 um inside the west edge, 0.090 um needed$\n"
                   "Metal2.drawing \\(10/0\\): 1 shape ends 0.100 um inside the south edge, 0.105 um needed$\n"
                   "TopMetal1.drawing \\(126/0\\): 1 shape ends 0.320 um inside the east edge, 0.820 um needed$\n"
                   "TopMetal1.pin \\(126/2\\): 1 shape ends 0.320 um inside the east edge, 0.820 um needed$\n"
                   "pin VDD on TopMetal1: 1 abstract rectangle ends 0.320 um inside the east edge, 0.820 um "
                   "needed$\n")
print(f"wrote {'the unspoiled' if unspoiled else 'the spoiled'} block into {folder}")
