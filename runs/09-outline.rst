Layout inside the outline
=========================

In release 1.0 the core was the whole die, so the edge rows, their rails and
the via stacks of the supply grid sat on the outline and reached past it. The
abstract blocked each layer over the outline and listed the supply shapes
beyond it, and the integration notes asked neighbours to keep 0.63 um away.
A neighbour placed from the LEF would still overlap those shapes.

Release 1.0 against the outline
-------------------------------

``make check-outline`` reads the final GDS hierarchically (per-layer bounding
boxes of each placed cell, which is exact for a rectangular outline, 3.4 s),
the DEF's die area and the abstract. Run on the GDS, DEF and views of run 18,
the layout of release 1.0 (commit 0aa946c, whose DEF commit 6be1b63 rebuilt
byte for byte), it failed with 24 misses, among them:

.. code-block:: text

   MISS: Metal1.drawing (8/0): 11 own shapes and 1707 instances reach up to 0.220 um past the north and south edges
   MISS: NWell.drawing (31/0): 0 own shapes and 174 instances reach up to 0.240 um past the west and east edges
   MISS: pSD.drawing (14/0): 0 own shapes and 1730 instances reach up to 0.180 um past the north, south, west and east edges
   MISS: Metal5.drawing (67/0): 149 own shapes and 298 instances reach up to 0.310 um past the north and south edges
   MISS: TopMetal1.drawing (126/0): 462 own shapes and 149 instances reach up to 0.630 um past the north and south edges
   MISS: TopMetal1: 611 abstract rectangles reach up to 0.630 um past the north and south edges
   check-outline: FAIL, 24 misses

The views step, which no longer rewrites the abstract's obstructions and
stops on any shape outside the die, failed on the same layout:

.. code-block:: text

   views: obstruction on TopMetal1, rect 0.000 -0.630 4612.320 1028.790 um, outside the die
   views: 380 supply shapes on TopMetal1 outside the die, up to 0.630 um past the north edge and 0.630 um past the south edge
   Error: views.tcl, 268 views: 1885 obstruction and supply shapes lie outside the die, a fault of the floorplan

Fix
---

Commit 6181f98 insets the core by 1.44 um on the west and east, 1.68 um on
the south and 2.10 um on the north (the plan derives these from TM1.b and
NW.b1), so the die keeps the frozen 4612.32 x 1028.16 um and the core is
4609.44 x 1024.38 um. The floorplan command starts rows a whole number of rows
from the die origin and moved the core's corner up to the next row:

.. code-block:: text

   [WARNING IFP-0028] Core area lower left (1.440, 1.680) snapped to (1.440, 3.780).

so the floorplan now lays the 271 rows of 9,603 sites from the core's corner
itself. Every signal pin is placed from ``flow/pins.txt``, written by
``flow/pin_table.py`` from the release 1.0 DEF, because the power grid stage of
release 1.0 had moved 46 pins off supply stacks at the edge, and the stage now
fails on a pin near a stack instead. ``make check-floorplan`` compares each
pin with the table. The TopMetal1 strap offset is taken back by the inset, so
the supply pins keep their x places and are 3.78 um shorter. The power grid
stage reports the supply shapes beyond the outline and fails on any:

.. code-block:: text

   pdn: 0 supply shapes beyond the outline, reaching 0.000 um
   pdn: 305 pin shapes checked against the supply stacks

The abstract writer's own obstructions now stand, and each covers the outline
exactly, so the pins on the north and south edges keep their access:

.. code-block:: text

   views: obstruction on TopMetal1, rect 0.000 0.000 4612.320 1028.160 um, inside the die
   views: every obstruction and supply shape lies inside the die

The insets take one row and six sites, so the starting utilization in the
core is 58.99%, 0.01 points inside the floorplan check's allowance of one
point after freeze.

Result
------

On the layout of run 30 every shape lies inside the outline
(``check-outline: PASS``, the signal pins of Metal2 and Metal4 ending on the
north and south edges), and the abstract covers the GDS on every routing
layer. Distances from the outline to the nearest shape:

.. list-table:: Clearance to the outline in um, run 30
   :header-rows: 1

   * - layer
     - west
     - south
     - east
     - north
   * - NWell
     - 1.200
     - 3.420
     - 1.200
     - 1.710
   * - Metal1
     - 1.440
     - 1.460
     - 0.320
     - 1.880
   * - Metal5 (signal routes in the inset)
     - 0.815
     - 0.320
     - 0.320
     - 0.320
   * - TopMetal1
     - 8.000
     - 1.050
     - 0.320
     - 1.470

The east edge is the exception. The east-most VDD strap keeps its release 1.0
place (4608 to 4612 um), so it and its via stacks end 0.32 um inside the
outline. Half of TopMetal1's spacing is 0.82 um, so a block abutting the east
edge must keep its own TopMetal1 at least 1.32 um from that edge. Moving the
strap would move a supply pin of release 1.0, so it stays.

The inset alone (run 25) moved the worst setup paths. Sign-off's slack check
gave +0.224 ns on the recovery path from ``core_rst_n`` to the upstream read
reset synchronizer, a chain of 30 ``buf_1`` and ``buf_2`` repair buffers, and
+0.232 ns on a rule compare in which a ``buf_1`` drove 873 um. Hold at the fast
corner in shift fell to +0.029 ns on the downstream FIFO crossing.
:doc:`10-update-loop` gives the repair change that followed.

Not checked: the kit's DRC rules between this block and a real neighbour. The
clearances above are read from the GDS alone.
