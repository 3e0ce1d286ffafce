Rule count from the trial synthesis
===================================

The requirements plan the block at about 110,000 cells and let the rule count
move between 16 and 72 to come nearest that. The whole RTL was synthesized at
the slow corner with 64 and with 72 rules, with registers kept as written and
the clock gates of the RTL in place.

.. list-table::
   :header-rows: 1

   * - ``RULES``
     - cells
     - flops
     - clock gates
     - cell area
   * - 64
     - 40,836
     - 18,477
     - 108
     - 1.127 mm2
   * - 72
     - 42,919
     - 19,517
     - 116
     - 1.189 mm2

Each rule costs about 260 cells, so even 72 rules leave the block near 43,000
cells. ``RULES`` was set to 72 and the planned size corrected in the plan.
Nothing was added to reach the original figure.
