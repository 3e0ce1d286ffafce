Metal fix trial on the filled layout
====================================

Release 1.5 fills Metal1 to Metal5 and TopMetal1 in the routed database and
draws Activ and GatPoly fill and the no-fill markers into the GDS. A metal
fix of a filled release must leave the Activ, GatPoly and Metal1 fill as they
are, take the GDS fill and markers from the release, and take away fill on
Metal2 and above only where its new wires need room. To show this, the trial
fix of release 1.4 (``runs/16-metal-fix-trial.rst``) was made again, with the
same change script and patch, on a scratch copy of the filled layout of
commit f65c0f9 and signed off (run 57). The stage and the compare were then
run again on the layout of commit a9b6831, whose fill shapes are larger. The
fix is neither released nor run in CI.

The filled layout
-----------------

``make gds THREADS=4`` from a clean clone of commit f65c0f9, the fill stage,
with commit 5ee44c8, the GDS fill step, merged, built the layout in
6 min 17 s. The final stage left no router or antenna violation. The fill
stage kept fill off the 8 unused revision ties and 2,760 spare pins, and
1.0 um from 91,035 clock wire shapes:

.. list-table::
   :header-rows: 1

   * - layer
     - fill shapes
     - fill area um2
     - share of the die
   * - Activ (GDS step)
     - 4,678
     - 31,967
     - 0.67%
   * - GatPoly (GDS step)
     - 5,133
     - 33,040
     - 0.70%
   * - Metal1
     - 42,099
     - 315,848
     - 6.66%
   * - Metal2
     - 110,656
     - 518,178
     - 10.93%
   * - Metal3
     - 87,430
     - 417,265
     - 8.80%
   * - Metal4
     - 102,067
     - 636,452
     - 13.42%
   * - Metal5
     - 211,700
     - 1,419,718
     - 29.94%
   * - TopMetal1
     - 27,830
     - 695,750
     - 14.67%

The folder was copied whole, and the copy served as ``TRIAL_BASE``. The layout
of commit a9b6831 (with 5ee44c8 merged), built the same way in 6 min 1 s,
holds 56,436 Metal1, 148,896 Metal2, 103,859 Metal3, 103,727 Metal4, 195,006
Metal5 and 27,830 TopMetal1 fill shapes, and the same Activ and GatPoly fill.

The router and the fill
-----------------------

The router takes fill for fixed metal. On the filled database, its check of
the wiring found no violation, and a 1 um square of Metal3 fill laid over a
signal wire gave three shorts, one for each wire under the square, each
marked ``fill``. It therefore routes around fill, but with the technology's
own Metal3 spacing (0.21 um, 0.24 um beside wide shapes), not the 0.42 um
that the fill stage keeps from wires (MFil.c).

The change was routed both ways on the same copy, the second by an earlier
form of the stage that always set the fill aside:

.. list-table::
   :header-rows: 1

   * - routing
     - wire um
     - vias
     - Metal2, Metal3, Metal4 um
     - router violations
     - fill shapes taken away
   * - fill in place
     - 338
     - 63
     - 72, 235, 30
     - 0
     - 1 (Metal3)
   * - fill on Metal2 and above set aside
     - 339
     - 62
     - 101, 234, 4
     - 0
     - 26 (10 Metal2, 14 Metal3, 2 Metal4)

Routed around the fill, the change is as short and needs 25 fewer shapes taken
away, so the stage now routes with the fill in place. It sets the fill on
Metal2 and above aside and routes again only where the router is left with a
violation or an open net around the fill. A scratch copy of the stage that
took that branch on the trial routed the ten nets again in 338 um with 64 vias
and took away 10 Metal2, 14 Metal3 and 7 Metal4 shapes, with no fault.
Afterwards the stage takes away every fill shape on Metal2 and above that
stands closer to a routed net's wires than the spacing that the fill stage
keeps, read from the fill settings, and never Metal1 fill.

The fix
-------

``make metal-trial TRIAL_BASE=`` the copy made the same change as on
release 1.4:

.. code-block:: text

   eco_metal: _27703_/A2 moved from _03958_ to _24727_
   eco_metal: Metal2 keep-out over u_command.u_revision.g_bit\[2\].u_high taken away
   eco_metal: spare_band_02_xor2/A moved from spare_band_02_high to _05407_
   eco_metal: spare_band_02_xor2/B moved from spare_band_02_low0 to _05410_
   eco_metal: spare_band_02_flop0/D moved from spare_band_02_low1 to bad_count_gray_next
   eco_metal: _27863_/A1 moved from u_command.bad_commands\[31\] to scan_spare_band_02_flop0_Q
   eco_metal: 10 nets touched, revision 0x06
   eco_metal: wiring of 66286 other nets held
   eco_metal: fill taken away in the way of the new wires: Metal3 1 (0 s)

From ``reports/eco_metal.rpt``:

.. code-block:: text

   | cells, wires or fill changed outside the change, Metal1 wire | 0 |
   | fill taken away, Metal1 | 0 |
   | fill taken away, Metal2 | 0 |
   | fill taken away, Metal3 | 1 |
   | fill taken away, Metal4 | 0 |
   | fill taken away, Metal5 | 0 |
   | fill taken away, TopMetal1 | 0 |
   | fill set aside for routing | no |
   | fill too close to the touched nets | 0 |
   | router violations | 0 |
   | antenna violations, all nets | 0 |
   | unrouted nets | 0 |
   | edit and routing time s | 15 |

The shape taken away is a 2.5 by 1.0 um Metal3 fill at (962.015, 64.505) um,
so the final DEF holds 581,781 of the release's 581,782 fill shapes and no
other change of fill. No spare diode was needed. The stage took 45 s, and the
whole of ``make metal-trial``, with the patched RTL's synthesis, the GDS
merge, the fill step and the compare, 118 s. The stage's own timing of the
fix, with its parasitics, equals the release's in every mode, corner and
path group (``func`` slow ``core_clk`` +0.596 ns setup, fast +0.077 ns hold).

On the layout of commit a9b6831 the same change, routed with the fill in place
in 341 um with 63 vias, took away 2 Metal2, 2 Metal3 and 1 Metal4 fill shapes
(6.6 um2) of 635,754, with no fault, router or antenna violation. The stage
took 46 s, and it now joins the fill to VSS before its own extraction, as the
final stage does, so that its timing again equals the release's everywhere.
``make check-gds-base`` found the 24 layers below Via1 and markers equal (10
places compared on Metal1), ``make check-gds-base-bad`` on that release failed
the compare as it must on all five cases, and sign-off's ``frozen`` check
alone passed (base layers, pins and outline: 0 changes).

GDS comparison
--------------

The GDS step took the Activ and GatPoly fill and the seven markers from the
release GDS (4,678 and 5,133 shapes, and one marker on each of 1/23, 8/23,
10/23, 30/23, 50/23, 67/23 and 126/23). ``make check-gds-base``, extended to
compare the no-fill markers on every layer, found the 24 layers below Via1
and markers equal, with the fill on 1/22, 5/22 and 8/22 among them:

.. code-block:: text

   gds_base: fill compared on 1/22 5/22 8/22 (6.6 s)
   gds_base: no-fill markers compared on 1/23 8/23 10/23 30/23 50/23 67/23 126/23 (6.6 s)
   gds_base: cells compared, 0 differ on a layer below Via1, 0 in one file only (7.0 s)
   gds_base: 8/0: 8 places of changed wiring or instances, 0 shapes differ (0.0000 um2), 0 texts differ (34.2 s)
   gds_base: PASS, 24 layers below Via1 and markers equal (34 s)

The metal fill of the routed database stands in a cell of its own
(``ste_DEF_FILL``), so the compare finds a Metal1 fill change among the cells
and now names the cell and layer. ``make check-gds-base-bad`` on the filled
release GDS failed the compare as it must on all five cases in 191 s:

.. list-table::
   :header-rows: 1

   * - case
     - compare
   * - ``gds_base_moved_cell.py``
     - 8 of 24 layers differ
   * - ``gds_base_metal1_shape.py``
     - 8/0 differs
   * - ``gds_base_metal1_fill.py``
     - ``1 cells differ: ste_DEF_FILL on 8/22``
   * - ``gds_base_activ_fill.py``
     - 1/22 differs
   * - ``gds_base_metal3_marker.py``
     - 30/23 differs

Sign-off
--------

``make metal-trial-signoff SIGNOFF_FLAGS=--record`` on the fix of the
f65c0f9 layout, at four threads into a folder of its own, passed in 81 min:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 1748 s
   PASS  antenna      1 of 1 items passed, 2855 s
   PASS  routing      6 of 6 items passed, 3873 s
   PASS  slack        36 of 36 items passed, 3885 s
   PASS  drc          3 of 3 items passed, 4670 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS metal_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen table found no change of the base layers, fill included, of the
pins or of the outline, and counted 11 nets rerouted, where the two DEFs
differ in the ten touched nets. The kit's deck ran 590 rules with no
violation, without its density rules. Equivalence with the patched RTL and
its synthesis, LVS, antennas (no net over the rule), the patched bench, gate
simulation, coverage and mutants (96.7%) passed too.

Sign-off's extraction leaves fill out, and every timing and power figure
equals the 1.4 trial's on run 55's layout: setup +0.867 ns at slow
(``u_command.beat_data[45]`` to ``response_entry[4].word[10]``), functional
hold +0.206, +0.139 and +0.087 ns at slow, typical and fast, +0.086 ns of hold
in shift at fast, 126.9 mW and a static drop of 0.086% on VDD. The record
rewrote the trial's rows of ``runs/signoff.csv``, where only the setup slack
changed, from 0.867491 to 0.86747 ns.

On the release layout
---------------------

The trial was made a third time on the released layout itself, run 63's
database (commit 0677caa), with the stage of commit 3f13614 and
``make metal-trial TRIAL_BASE=`` that layout. The whole target took 2 min
15 s, its edit and routing 22 s:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - nets touched
     - 10
   * - fill taken away, Metal1 / Metal2 / Metal3 / Metal4 / above
     - 0 / 2 / 2 / 1 / 0
   * - fill set aside for routing
     - no
   * - router and antenna violations
     - 0 and 0
   * - ``make check-gds-base``
     - PASS, 24 layers below Via1 and markers equal

Run 66 signed it off with ``make metal-trial-signoff`` on three cores, without
``--record``, in 93 minutes. The frozen table found no change of the base
layers, the pins or the outline, and the record check held the figures to the
trial's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 3839 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS metal_trial: 31 passed; not applicable: rebuilt, levels, faults

Its setup slack is +0.867 ns and its hold +0.086 ns, without the fill, as
sign-off extracts it.

Not checked
-----------

The fill's timing effect on the fix was not measured: ``make fill-timing`` was
not run on it, and sign-off's figures leave fill out. The kit's density rules
were not run on the fixes' GDS, from which 2.5 and 6.6 um2 of fill were taken
away. The branch of the stage that routes again with the fill set aside ran
only on a scratch copy of the stage forced to take it, since no change of this
trial leaves the router a violation around the fill. The fix of the a9b6831
layout was not signed off beyond ``frozen``. The project's own checks,
simulations and views (``make checks``, ``make sims``, ``make check-views``)
were not run on either fix, so ``make check-spares`` and
``make check-revision-ties``, which now fail on fill over a spare pin or an
unused tie pin, were not run on them. No spare diode was needed, so the diode rounds
did not run with fill.
