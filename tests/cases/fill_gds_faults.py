# Small block with a release GDS whose fill breaks the fill rules

import os
import sys

import klayout.db as kdb

if len(sys.argv) != 2:
    raise SystemExit("usage: fill_gds_faults.py FOLDER")
folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
width, height = 60.0, 30.0


def draw(layout, cell, pair, left, bottom, right, top_edge):
    cell.shapes(layout.layer(*pair)).insert(kdb.DBox(left, bottom, right, top_edge))


def block():
    """Return a layout of two cells in rows, as the merge writes it."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    gate = layout.create_cell("gate")
    draw(layout, gate, (189, 4), 0.0, 0.0, 10.0, 3.78)
    draw(layout, gate, (31, 0), -0.24, 1.8, 10.24, 4.17)
    draw(layout, gate, (1, 0), 0.5, 0.4, 9.5, 1.4)
    draw(layout, gate, (1, 0), 0.5, 2.4, 9.5, 3.4)
    draw(layout, gate, (14, 0), 0.3, 2.2, 9.7, 3.6)
    draw(layout, gate, (5, 0), 4.8, 0.2, 5.2, 3.6)
    draw(layout, gate, (6, 0), 1.0, 0.7, 1.16, 0.86)
    draw(layout, gate, (8, 0), 0.0, -0.22, 10.0, 0.22)
    top = layout.create_cell("ste")
    for y in (10.0, 13.78):
        top.insert(kdb.DCellInstArray(gate.cell_index(), kdb.DTrans(25.0, y)))
    draw(layout, top, (8, 0), 0.0, 17.0, width, 17.44)
    return layout, top


# Write the merged block and its outline
layout, top = block()
layout.write(os.path.join(folder, "merged.gds"))
with open(os.path.join(folder, "ste.def"), "w") as file:
    file.write("VERSION 5.8 ;\nDESIGN ste ;\nUNITS DISTANCE MICRONS 1000 ;\n"
               f"DIEAREA ( 0 0 ) ( {width * 1000:.0f} {height * 1000:.0f} ) ;\nEND DESIGN\n")

# Write a release with fill that breaks one rule in each place
# Activ fill 0.5 um from the west edge, narrow GatPoly fill, GatPoly fill 0.6 um from Activ fill, Activ fill
# 0.8 um below the lower cell's outline and 1.42 um below its Activ, and Activ fill over the upper cell's Activ,
# GatPoly and NWell.
draw(layout, top, (1, 22), 0.5, 22.0, 2.5, 24.0)
draw(layout, top, (5, 22), 10.0, 22.0, 10.5, 24.0)
draw(layout, top, (1, 22), 15.0, 22.0, 17.0, 24.0)
draw(layout, top, (5, 22), 17.6, 22.0, 19.6, 24.0)
draw(layout, top, (1, 22), 27.0, 6.98, 29.0, 8.98)
draw(layout, top, (1, 22), 29.0, 15.0, 31.0, 17.0)
for layer in (1, 8, 10, 30, 50, 67, 126):
    draw(layout, top, (layer, 23), 0.0, 0.0, width, height)
layout.write(os.path.join(folder, "release.gds"))

# List the faults that the fill step must report
with open(os.path.join(folder, "expected_faults"), "w") as file:
    file.write("^fill_gds: FAULT Activ fill: 1 place closer than 1.1 um to the outline$\n"
               "^fill_gds: FAULT Activ fill: [0-9]+ places? closer than 1.1 um to an instance outline$\n"
               "^fill_gds: FAULT Activ fill: [0-9]+ places? closer than 0.42 um to 1/0 \\(AFil.c1\\)$\n"
               "^fill_gds: FAULT Activ fill: [0-9]+ places? closer than 1.1 um to 5/0 \\(AFil.c\\)$\n"
               "^fill_gds: FAULT Activ fill: [0-9]+ places? closer than 1.0 um to 31/0 \\(AFil.d\\)$\n"
               "^fill_gds: FAULT GatPoly fill: 1 place narrower than 0.7 um$\n"
               "^fill_gds: FAULT GatPoly fill: 1 place closer than 1.1 um to Activ fill$\n")
print(f"wrote the block and a release with broken fill into {folder}")
