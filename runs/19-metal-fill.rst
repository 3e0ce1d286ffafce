Metal fill and timing with fill
===============================

Release 1.4 had no fill. Its density with the kit's layers joined as the
density deck joins them (``make check-density``, release 1.4's GDS) left every
metal but Metal1 under the global minimum, and Metal1 too by a little:

.. list-table::
   :header-rows: 1

   * - layer
     - global, release 1.4
     - lowest 800 um window
     - global rule
   * - Activ
     - 38.14%
     - 36.44%
     - 35 to 55%
   * - GatPoly
     - 19.47%
     - 18.24%
     - 15% or more
   * - Metal1
     - 34.45%
     - 33.45%
     - 35 to 60%
   * - Metal2
     - 22.75%
     - 10.48%
     - 35 to 60%
   * - Metal3
     - 27.40%
     - 15.26%
     - 35 to 60%
   * - Metal4
     - 26.85%
     - 14.45%
     - 35 to 60%
   * - Metal5
     - 13.53%
     - 8.31%
     - 35 to 60%
   * - TopMetal1
     - 19.97%
     - 19.95%
     - 25 to 70%

The fill stage
--------------

``flow/fill.tcl`` runs after the repair stage. It covers each spare cell's
signal pins and each unused revision tie with Metal2 and Metal3 wires of a
temporary net, 0.5 um wider than the pin, and each clock wire with a wire
0.58 um wider on its own layer, so that the fill command keeps its spacing
from them. It then fills each layer in an area of its own and takes the
temporary net away. On the layout of commit 0677caa it takes 23 s:

.. code-block:: text

   fill: kept off 8 unused revision ties and 2760 spare pins
   fill: kept 1.0 um from 91035 clock wire shapes

.. list-table::
   :header-rows: 1

   * - layer
     - fill shapes
     - fill area um2
     - share of the die
   * - Metal1
     - 56,436
     - 353,027
     - 7.44%
   * - Metal2
     - 148,896
     - 616,071
     - 12.99%
   * - Metal3
     - 103,859
     - 469,621
     - 9.90%
   * - Metal4
     - 103,727
     - 687,437
     - 14.50%
   * - Metal5
     - 195,006
     - 1,515,554
     - 31.96%
   * - TopMetal1
     - 27,830
     - 695,750
     - 14.67%

The GDS step (``flow/fill_gds.py``) adds 4678 Activ fill shapes (31,967 um2)
and 5133 GatPoly fill shapes (33,040 um2) in the SRAM halos and the gaps
without rows, and the no-fill markers, in about 18 s.

Three things were found on the way:

* The fill command ignores block obstructions. Its first fill put Metal2 fill
  over three of the eight unused revision ties, inside the routing
  obstruction. The temporary net takes the place of the obstructions.
* With fill 1.0 um from every wire and shapes of 1 or 2 by 1 to 5 um, Metal2
  reached 34.1% of the block, under the global 35%. Fill at the kit's 0.42 um
  from signal wiring and shapes of 1 to 3 by 1 to 5 um take it to 35.75%.
* The fill command ends its shapes on the edge of its area and reads no
  outline spacing from its rules. TopMetal1 fill stood 2.18 um inside the
  south edge, against 3.0 um, and ``make check-outline`` failed on it. Each
  layer now gets the core, cut back to its outline spacing from the die.

Which extraction counts the fill
--------------------------------

The same repaired layout was extracted with and without its fill.

.. list-table::
   :header-rows: 1

   * - extraction
     - fill as the database holds it
     - fill joined to VSS
   * - sign-off's (OpenROAD's extraction with the kit's rules)
     - not counted, the SPEF equal but its date
     - +1.39% of total wire capacitance
   * - the router's, which the flow uses
     - +0.73%, counted as floating metal
     - +1.35%

These figures are from a first fill of Metal2 and Metal5 only. Sign-off
therefore times the block as if it had no fill. The final stage now joins
the fill to VSS before it extracts, so that the flow's timing, the views'
Liberty models and their SPEF count it as grounded metal, the worst case.
``make fill-timing`` writes a copy of the final DEF with the fill joined to
VSS, runs sign-off's parasitics, slack, clocks, electrical and power checks on
it with their own output, and runs ``make check-ports`` and ``make
check-clocks`` with that run's parasitics at each corner.

Timing with the fill counted
----------------------------

Both runs were on the layout of commit a9b6831 (final DEF 4826711f), which
has the fill of this release but 230 TopMetal1 fill shapes 0.82 um further
south. Run 58 is sign-off's timing and power on the layout as built, run 59
the same on the copy with grounded fill. The port and clock figures are
``make check-ports`` and ``make check-clocks`` on each run's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - without fill (run 58)
     - with grounded fill (run 59)
     - change
   * - setup, slow corner, func
     - 0 ns
     - +0.903 ns
     - +0.643 ns
     - -0.260 ns
   * - setup, slow corner, shift
     - 0 ns
     - +26.346 ns
     - +26.031 ns
     - -0.315 ns
   * - setup, fast corner, func
     - 0 ns
     - +2.916 ns
     - +2.871 ns
     - -0.045 ns
   * - hold, slow corner
     - 0 ns
     - +0.206 ns
     - +0.249 ns
     - +0.042 ns
   * - hold, fast corner
     - 0 ns
     - +0.0857 ns
     - +0.0856 ns
     - -0.0001 ns
   * - capture skew, dn and up, slow
     - 0.3 ns
     - 0.031 and 0.046 ns
     - 0.035 and 0.050 ns
     - +0.004 ns
   * - capture insertion, dn and up, slow
     - 1.0 ns
     - 0.852 and 0.843 ns
     - 0.874 and 0.864 ns
     - +0.022 ns
   * - capture insertion, dn and up, fast
     - 1.0 ns
     - 0.350 and 0.350 ns
     - 0.357 and 0.356 ns
     - +0.007 ns
   * - capture setup, dn and up, slow
     - positive
     - 3.029 and 3.136 ns
     - 3.034 and 3.148 ns
     - +0.005 ns
   * - capture hold, dn and up, slow
     - positive
     - 1.945 and 1.293 ns
     - 1.925 and 1.287 ns
     - -0.020 ns
   * - core_clk skew, slow and fast
     - 0.6 ns
     - 0.372 and 0.192 ns
     - 0.380 and 0.195 ns
     - +0.008 ns
   * - core_clk insertion, slow and fast
     - 3.0 ns
     - 2.600 and 1.166 ns
     - 2.635 and 1.178 ns
     - +0.035 ns
   * - power, traffic window, typical
     - 
     - 126.89 mW
     - 128.11 mW
     - +1.23 mW

Every figure keeps its margin. The worst setup path moves from
``host_out_data[54]`` to ``host_out_data[44]``, whose path runs through the
hold delay cells of the output budget: a ``sg13g2_dlygate4sd1_1`` drives
168 fF there, and the fill beside its long wire adds most of the loss. The
clock figures move by at most 0.035 ns with the fill 1.0 um from clock
wiring. The power rises by the switching power of the extra capacitance
(+1.23 mW, all of it switching). The spacing of 0.42 um from signal wiring is
the kit's minimum, kept because Metal2 needs it for its global density, and
the setup margin of 0.643 ns carries its cost.

What was not run
----------------

* The timing with fill was taken on the layout of commit a9b6831, before the
  TopMetal1 fill moved off the south and north edges. No signal or clock
  wire runs on TopMetal1.
* No spacing other than 0.42 um (signal) and 1.0 um (clock) was timed.
