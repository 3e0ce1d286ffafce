Delay cells on release 1.5
==========================

Run 70 took ``make check-delay-cells`` to release 1.5's final database, built
from commit 3f13614. The check judges every delay cell outside the clock
trees against the longest wire of its kind in the plan's delay cell section
(190 um for ``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``, 180 um for
``sg13g2_dlygate4sd3_1``). The database is routed, so each wire is measured
along the net's routed wire. The check failed, as expected for this release:

.. code-block:: text

   check-delay-cells: /var/cache/fakfak-ste/rel15r/ste/7_final.odb, limits from flow/settings.tcl
   wire lengths: routed, along each net's wire
   delay cells outside the trees: 2781, 54 over their limit
   check-delay-cells: FAIL, 54 misses

The cause of each cell is read from the name that its step gave it
(``hold*``, ``sram_hold*``, ``load_slew*`` and ``max_cap*``, ``rebuffer*``).

.. list-table::
   :header-rows: 1

   * - cause
     - sd1_1
     - sd2_1
     - sd3_1
     - cells
     - over limit
     - longest
   * - hold repair (``hold*``)
     - 1157
     - 478
     - 787
     - 2422
     - 7
     - 274.9 um
   * - SRAM input delay (``sram_hold*``)
     - 217
     - 50
     - 0
     - 267
     - 0
     - 19.4 um
   * - slew and load repair (``load_slew*``, ``max_cap*``)
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1273.8 um
   * - setup repair (``rebuffer*``)
     - 22
     - 9
     - 60
     - 91
     - 46
     - 1054.7 um
   * - other
     - 0
     - 0
     - 0
     - 0
     - 0
     - none
   * - clock trees, not judged
     - 5
     - 5
     - 0
     - 10
     - none
     - none

The five longest wires:

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - cause
     - net
     - routed length
     - load, farthest at
     - path
   * - ``load_slew14734``
     - ``sg13g2_dlygate4sd3_1``
     - slew and load repair
     - ``net14719``
     - 1273.8 um
     - ``hold23936/A``, 1247.6 um
     - ``scan_out[15]``
   * - ``rebuffer13964``
     - ``sg13g2_dlygate4sd1_1``
     - setup repair
     - ``net13949``
     - 1054.7 um
     - ``rebuffer125/A``, 1044.9 um
     - ``host_out_data[56]``
   * - ``rebuffer11518``
     - ``sg13g2_dlygate4sd1_1``
     - setup repair
     - ``net11503``
     - 1012.5 um
     - ``rebuffer112/A``, 1012.1 um
     - ``host_out_data[44]``
   * - ``rebuffer123``
     - ``sg13g2_dlygate4sd3_1``
     - setup repair
     - ``net10632``
     - 965.6 um
     - ``output10632/A``, 944.8 um
     - ``host_out_data[54]``
   * - ``rebuffer11517``
     - ``sg13g2_dlygate4sd2_1``
     - setup repair
     - ``net11502``
     - 961.8 um
     - ``rebuffer106/A``, 946.6 um
     - ``host_out_data[39]``

Each of the five drives one pin. The path column names the port that the
chain of buffers and delay cells after the cell reaches, traced in a separate
session on the same database.

Where the long wires come from
------------------------------

Setup repair gives 46 of the 54 misses, and every one of them lies on a host
output path (45 on ``host_out_data``, one on ``host_out_valid``). These are
the chains from the command unit's output registers in the south band to the
pins at mid-north, which setup repair rebuffered with delay cells.
``rebuffer11518`` is the ``sg13g2_dlygate4sd1_1`` that drives 168 fF on the
``host_out_data[44]`` path. The final stage's slow extraction gives its net
166 fF of wire over 1012.5 um, 0.164 fF/um, below the 0.183 fF/um of the
limits.

The slew and load repair cell ``load_slew14734`` drives the shift path from
``u_up_write_reset_sync.stage2`` to ``scan_out[15]``. At the clock tree
stage slew repair also had a ``sg13g2_dlygate4sd1_1`` on that path,
``load_slew14714``, whose net spanned 1546.3 um by half-perimeter
(``check-delay-cells`` run by hand on ``5_cts.odb``). It was gone by the
route stage, and the final database holds only the ``sg13g2_dlygate4sd3_1``.

The seven hold repair misses are ``sg13g2_dlygate4sd1_1`` cells at 204.9 to
274.9 um, each on the scan input (``SCD``) of a FIFO or capture register in
the port corners, so they pad shift paths between chain neighbours that
stand apart. The
other hold cells stand at their pins, with a median wire of 6.5 um and 99% of
them within 89 um. The SRAM input step places its cells at the macro pin,
and none drives more than 19.4 um.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - target
   * - delay cells over their limit
     - 54
     - 0
   * - setup repair delay cells
     - 91
     - 0, barred
   * - slew and load repair delay cells
     - 1
     - 0, barred
   * - longest wire of a hold repair cell
     - 274.9 um
     - 190 um
   * - longest wire of any delay cell
     - 1273.8 um
     - 180 to 190 um

Bad case
--------

``make check-delay-cells-bad`` on the same database moved ``hold15901``, the
first ``sg13g2_dlygate4sd1_1`` hold cell by name that drives one pin over less
than 20 um, 1 mm west along its row and took the wires off its nets. The
check measured the net by half-perimeter and reported it among the release's
54 misses:

.. code-block:: text

   case: moved hold15901 1000 um west and took the wires off _01598_ and net15659
   expected miss: hold15901 (sg13g2_dlygate4sd1_1, hold repair) drives net15659:
   MISS: hold15901 (sg13g2_dlygate4sd1_1, hold repair) drives net15659: 1009.0 um of wire (half-perimeter, no wire), limit 190 um, farthest load u_update2.u_sram1.u_macro/B_DIN[7] at 1009.0 um
   check-delay-cells: FAIL, 55 misses
   check-delay-cells-bad: check-delay-cells failed on tests/cases/delay_cells_far_hold.tcl, as it must
   check-delay-cells-bad: PASS

``make checks`` on the same database ran ``check-spares``,
``check-delay-cells`` and ``check-revision-ties``. The spare and revision
checks passed, the delay cell check failed, and the other checks were not run
because their inputs were not named.

The runs were made with these commands, with the reports written apart from
the release's build, which stays read-only:

.. code-block:: text

   make check-delay-cells CHECK_FINAL=/var/cache/fakfak-ste/rel15r/ste/7_final.odb REPORTS=$OUT
   make check-delay-cells-bad CHECK_FINAL=/var/cache/fakfak-ste/rel15r/ste/7_final.odb REPORTS=$OUT
   make checks CHECK_FINAL=/var/cache/fakfak-ste/rel15r/ste/7_final.odb REPORTS=$OUT/checks

Not checked
-----------

The check reports lengths and load pins, not load capacitance, so the 168 fF
figure above comes from the extraction and not from the check. The cause of
each cell is read from its name, and a step that renames its cells would
count under "other". ``make check-cases`` was not run in full, since its
density cases need the final GDS. The check is not among the CI steps,
because it fails on every layout that the current flow builds. No layout of
release 1.6 has been checked yet.
