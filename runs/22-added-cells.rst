Cells that the flow adds
========================

Release 1.5 synthesizes to 43,405 standard cells and ends with 66,491 logic
cells and 72,670 fill cells in its final database. Run 69 counts what the
flow adds between the two, by class, on the build of release 1.5 (final DEF
``99f9ad6c``, repaired DEF ``984e710e``, as in runs 63 and 65), at every stage
from placement on. The synthesized cells take 1,193,041 um2 at their LEF
sizes. The synthesis report gives 1,192,708 um2 from the Liberty areas,
because ``sg13g2_a22oi_1`` (8,800 cells) is 0.038 um2 smaller there than its
LEF size. Every area below is a LEF size.

The count
---------

``make cell-classes`` runs ``checks/cell_classes.py`` on the synthesized
netlist and the DEF of each stage in ``CELLS_STAGES`` (``7_final`` unless you
name others). A cell of the netlist that keeps its name is matched to its
synthesized master. A flop that is now its scan twin from
``flow/settings.tcl`` counts under the scan swap with the twin's extra area,
and any other change of master counts as a resized cell with its change of
area. A cell that the netlist does not hold is classed by the name that the
flow step gave it, and a synthesized cell that the stage lacks counts
negative, as a synthesis buffer, a tie or other logic. Fill and decap cells
(the LEF's ``CORE SPACER``) are counted apart and left out of the logic area.
A name that no class knows goes into the row ``other`` with its pattern and
masters, and fails the count. For a build that is not your own, point the
DEFs and the report elsewhere::

    make cell-classes BUILD=RELEASE REPORTS=OUT CELLS_STAGES="4_place 5_cts 6_route 6_eco 7_final"

Here ``RELEASE`` is the release 1.5 build folder, which was read-only, and
``OUT`` a folder of your own (``CELLS_DEFS`` and ``CELLS_REPORT`` name the
DEF folder and the report alone). The count of all five stages took about 6 s
and found no unclassified cell:

.. code-block:: text

   cell-classes: 4_place: 55762 logic cells, 413305.8 um2 added since synthesis
   cell-classes: 5_cts: 62876 logic cells, 627374.2 um2 added since synthesis
   cell-classes: 6_route: 64846 logic cells, 655125.4 um2 added since synthesis
   cell-classes: 6_eco: 66491 logic cells, 672478.3 um2 added since synthesis
   cell-classes: 7_final: 66491 logic cells, 672478.3 um2 added since synthesis
   cell-classes: PASS

``make cell-classes-bad`` renames the first hold buffer of a copy of the
final DEF's components to ``patch`` and its number, and passes only when the
count fails on it. It did:

.. code-block:: text

   MISS: 7_final: no class for patch#, 1 cell (1 sg13g2_dlygate4sd3_1)
   cell-classes-bad: cell-classes failed on tests/cases/cells_unknown_name.sed, as it must

With ``CELLS_NETLIST`` naming a file that does not exist, the count stopped
with ``cell-classes: FAIL, cannot run: cannot read ...: No such file or
directory`` and exit status 2.

The final database
------------------

In the table, counts in parentheses are cells changed in place, which add
area but no cells. The share is of the 672,478 um2 added.

.. list-table:: Cells added between synthesis and 7_final, run 69
   :header-rows: 1

   * - class
     - part
     - cells
     - area um2
     - share of added
   * - scan swap
     - flops swapped for their scan twins
     - (19,523)
     - 283,380.2
     - 42.1%
   * - clock trees
     - wide gated groups by location
     - 3,401
     - 154,269.4
     - 22.9%
   * - clock trees
     - tree builder's buffers and loads
     - 871
     - 16,667.1
     - 2.5%
   * - clock trees
     - forwarded-clock trees
     - 398
     - 10,563.4
     - 1.6%
   * - clock trees
     - designed core_clk tree: trunk, feet, branches, taps
     - 73
     - 3,311.3
     - 0.5%
   * - clock trees
     - padding
     - 55
     - 1,003.4
     - 0.1%
   * - clock trees
     - SRAM channel buffers
     - 7
     - 317.5
     - 0.0%
   * - clock trees
     - clock mux select chains
     - 9
     - 130.6
     - 0.0%
   * - clock trees
     - split for fanout
     - 4
     - 94.3
     - 0.0%
   * - reset and scan_en trees
     - scan_en tree
     - 2,830
     - 29,701.7
     - 4.4%
   * - reset and scan_en trees
     - reset trees
     - 2,539
     - 27,410.1
     - 4.1%
   * - fanout repair
     - fanout buffers
     - 182
     - 1,681.9
     - 0.3%
   * - slew and capacitance repair
     - slew, load and wire buffers
     - 102
     - 1,408.0
     - 0.2%
   * - setup repair
     - rebuffering
     - 7,721
     - 70,242.7
     - 10.4%
   * - setup repair
     - rebuilt logic
     - 943
     - 9,327.8
     - 1.4%
   * - setup repair
     - synthesized inverters and logic taken out
     - -1,017
     - -7,767.4
     - -1.2%
   * - setup repair
     - resized synthesized cells, area change
     - (2,321)
     - 4,761.0
     - 0.7%
   * - hold repair
     - hold buffers and delay cells
     - 5,187
     - 61,673.3
     - 9.2%
   * - hold repair
     - SRAM input delay cells
     - 267
     - 3,875.6
     - 0.6%
   * - port buffers
     - input and output buffers
     - 298
     - 2,703.5
     - 0.4%
   * - ties
     - shared tie cells
     - 691
     - 5,015.0
     - 0.7%
   * - ties
     - synthesized tie cells replaced
     - -2
     - -14.5
     - -0.0%
   * - pin diodes
     - input pin diodes
     - 223
     - 1,213.8
     - 0.2%
   * - spares
     - spare groups
     - 966
     - 17,026.3
     - 2.5%
   * - synthesis buffers removed
     - synthesized buffers taken out
     - -2,662
     - -25,517.7
     - -3.8%
   * - added since synthesis
     -
     - 23,086
     - 672,478.3
     - 100.0%
   * - logic cells, fill and decap left out
     -
     - 66,491
     - 1,865,518.9
     -
   * - fill and decap cells
     -
     - 72,670
     - 634,421.3
     -

The 102 slew repair cells are all ``load_slew``, and no stage holds a
``max_cap``, ``max_length``, ``wire``, ``split``, ``clone``, ``clkload`` or
antenna repair (``ANTENNA_``) cell. The 16 revision ties come from synthesis
and keep their names and masters, so they add nothing.

Growth by stage
---------------

Each class appears at the stage whose script adds it. 7_final holds the same
cells as 6_eco, and so does 6_fill (counted apart), since the fill stage and
the final stage add only metal.

.. list-table:: Added area by class and stage, um2, run 69
   :header-rows: 1

   * - class
     - 4_place
     - 5_cts
     - 6_route
     - 6_eco and 7_final
     - share at 7_final
   * - scan swap
     - 283,380
     - 283,380
     - 283,380
     - 283,380
     - 42.1%
   * - clock trees
     - 0
     - 186,357
     - 186,357
     - 186,357
     - 27.7%
   * - reset and scan_en trees
     - 57,112
     - 57,112
     - 57,112
     - 57,112
     - 8.5%
   * - fanout repair
     - 771
     - 1,432
     - 1,676
     - 1,682
     - 0.3%
   * - slew and capacitance repair
     - 670
     - 831
     - 1,375
     - 1,408
     - 0.2%
   * - setup repair
     - 70,528
     - 74,595
     - 74,824
     - 76,564
     - 11.4%
   * - hold repair
     - 419
     - 23,241
     - 49,974
     - 65,549
     - 9.7%
   * - port buffers
     - 2,704
     - 2,704
     - 2,704
     - 2,704
     - 0.4%
   * - ties
     - 5,000
     - 5,000
     - 5,000
     - 5,000
     - 0.7%
   * - pin diodes
     - 1,214
     - 1,214
     - 1,214
     - 1,214
     - 0.2%
   * - spares
     - 17,026
     - 17,026
     - 17,026
     - 17,026
     - 2.5%
   * - synthesis buffers removed
     - -25,518
     - -25,518
     - -25,518
     - -25,518
     - -3.8%
   * - added since synthesis
     - 413,306
     - 627,374
     - 655,125
     - 672,478
     - 100.0%
   * - growth over the stage before
     - +413,306
     - +214,068
     - +27,751
     - +17,353
     -
   * - logic cells
     - 55,762
     - 62,876
     - 64,846
     - 66,491
     -

Placement adds 413,306 um2. More than two thirds of it is the scan swap of
19,523 flops (14.5 um2 each), which the floorplan stage makes, and the rest
is the placer's rebuffering, the scan_en and reset trees, the spares, the shared
ties and the port buffers, less the 2,662 synthesis buffers that placement
takes out first. The clock tree stage adds 214,068 um2: the trees
(186,357 um2), hold repair (1,715 hold cells and 258 SRAM delay cells,
22,822 um2) and 4,068 um2 of setup repair. Routing adds 27,751 um2, of which
1,914 hold cells take 26,733 um2, and the repair stage adds 17,353 um2, of
which 1,529 hold cells and 9 SRAM delay cells take 15,575 um2 and 106
rebuffer cells 1,740 um2. Routing's setup repair at 0.6 ns added no rebuffer
cell (7,615 before and after).

What the names do not tell
--------------------------

The placer's timing-driven repair names its buffers ``rebuffer``, as setup
repair does. To see which made the 7,662 of 4_place, the placement script was
run on a copy of the release's ``3_pdn.odb`` up to the end of its first
global placement, on two threads. That placement alone left 8,000
``rebuffer`` cells (68,096 um2), took out 400 synthesized inverters and
resized 725 cells. 4,605 of those 8,000 are still in 4_place, so most of the
class at placement is the placer's repair for the kit's fanout, slew and load
limits, not setup repair. The count keeps them under setup repair and says
so in its report.

Resized cells (2,321 at 7_final, +4,761 um2) are likewise counted under setup
repair, but ``repair_design``, setup and hold repair, ``size_long_drivers``
and the placer's repair all resize, and the names do not tell which did. The
placement log gives ``size_long_drivers`` 1,529 cells sized up there, and the
resized row grows by only 466 um2 after placement. Fanout repair and slew
repair can be told apart, since ``repair_design`` names each buffer for its
reason.

The largest class that a flow setting causes
--------------------------------------------

The scan swap (283,380 um2, 42.1%) is the design's full scan, and the scan_en
and reset trees (57,112 um2, 8.5%) follow from eight loads to a buffer, the
kit's fanout limit. The clock trees (186,357 um2, 27.7%) are the largest of
the rest, and 154,269 um2 of them, 22.9% of all the added area, are the trees
of the wide gated groups (``core_gated_*`` and ``core_gate_drive*``). Every
one of their 3,401 cells is a ``sg13g2_buf_16`` of 45.36 um2. A count of the
final database's trees, walked from each gate drive buffer to the register
pins, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - gated groups wider than 400 um
     - 95
   * - register clock pins behind them
     - 11,960
   * - leaves
     - 2,899, of which 622 drive one pin and 477 two
   * - buffers above the leaves, gate drive buffers
     - 407, 95
   * - leaves that the fanout limit of 8 alone needs
     - 1,560

The cause is the setting of the trees, not the limit. ``flow/cts.tcl``
builds every gated group wider than ``wide_gate_span`` (line 558, 400 um) by
location with leaves of at most ``wide_leaf_span`` (line 559, 150 um of half
perimeter), and line 575 makes each leaf a ``sg13g2_buf_16``. The span cuts
the groups into 2,899 leaves where 1,560 would meet the fanout limit, and
each leaf is a buf_16 where the port trees and ``location_tree``'s default
take a ``sg13g2_buf_8`` of 23.59 um2. A tree of 1,560 buf_8 leaves would take
about 37,000 um2 at its leaves against the 131,500 um2 of the present leaves,
an estimate from the cell sizes alone, since no such tree was built or timed.

The other settings that add cells add far less:

.. list-table::
   :header-rows: 1

   * - setting
     - file and line
     - cells and area it adds at 7_final
   * - leaves of the wide gated trees, 150 um and sg13g2_buf_16
     - ``flow/cts.tcl`` 559 and 575
     - 3,401 cells, 154,269 um2 in all
   * - hold margins of 0.05 ns (clock tree and routing stages), 0.03 ns
       (repair stage), 0.1 and 0.07 ns at the SRAM inputs
     - ``flow/cts.tcl`` 842 and 845, ``flow/route.tcl`` 109,
       ``flow/eco.tcl`` 31 and 82
     - all of hold repair: 5,454 cells, 65,549 um2, of which the margins'
       own share was not measured
   * - repair stage margins, 0.75 ns setup and 0.07 ns hold
     - ``flow/eco.tcl`` 30 and 31
     - the whole stage: 1,645 cells, 17,353 um2, of which 1,529 hold cells
   * - output padding of 0.8 ns on the 66 host outputs
     - ``constraints/func.sdc`` 106
     - 53 hold cells on those paths, 744 um2
   * - setup margin of 0.6 ns at routing
     - ``flow/route.tcl`` 107
     - no rebuffer cell, 229 um2 of resizing
   * - ``size_long_drivers`` over 200 um
     - ``flow/settings.tcl`` 47
     - part of the resized row, +4,761 um2 for every resizing step

The host output figure is a walk back from each of the 66 pins through
buffers and delay cells, counting the hold cells on the way.

Region utilization
------------------

``make check-regions`` was run on the release's ``4_place.odb`` and, with
``CHECK_PLACED`` naming it, on its ``7_final.odb``, with the reports in a
folder of its own (``REPORTS``). The check counts every cell but fill and
decap, so it takes any stage. Its limit of 65% is the specification's at
placement, so its FAIL at 7_final, where nine regions stand over 65%, judges
nothing:

.. list-table::
   :header-rows: 1

   * - region
     - 4_place
     - 7_final
   * - south band
     - 64.8% (980,981 of 1,514,293 um2)
     - 74.6% (1,129,813 um2)
   * - center
     - 63.4% (343,628 of 542,263 um2)
     - 79.1% (428,799 um2)
   * - tracker pair, outside the macros
     - 63.5%
     - 73.3%
   * - profiles 0, 1, 2, outside the macros
     - 60.9%, 61.7%, 59.7%
     - 64.4%, 66.9%, 62.7%
   * - SRAM channels, west to east
     - 59.6%, 62.4%, 62.0%, 61.5%, 61.6%, 64.2%, 55.4%
     - 62.6%, 66.3%, 66.4%, 67.7%, 75.9%, 67.0%, 58.6%
   * - core
     - 63.9%
     - 74.2%

A one-off count with the same classes over the cells whose origin lies below
the band's top (330.2 um) puts 85,640 um2 of the wide gated trees and
39,737 um2 of hold cells into the band at 7_final, 5.7 and 2.6 points of it.
These trees come after placement, so the band's 64.8% at placement does not
hold them. Its added cells at placement are the scan swap (177,231 um2), the
placer's rebuffering (36,863 um2, 2.4 points), the scan_en and reset trees
(30,372 um2) and the spares (8,390 um2). The band's placement figure
therefore comes down only through the classes of 4_place, of which the
placer's rebuffering is the largest after the scan swap.

What was not run
----------------

No flow stage was run in full again, apart from the trial of the first
global placement, and no setting was changed, so what a class would be
without its setting is not measured. The 1,560 leaves and the
37,000 um2 of buf_8 leaves are arithmetic, not a tree that was built and
timed. Hold cells were not split by mode, corner or path group, so the part
that the hold margins and the shift-mode crossings each add is unknown. The
placer's and setup repair's rebuffering were told apart only by the one trial
of the first global placement. The band figures by class and the tree and
padding walks were one-off counts on the release's databases and are not
targets of the repository. ``make cell-classes`` is not part of ``make
checks`` or CI, and sign-off was not run.
