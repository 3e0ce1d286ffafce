Release 1.4
===========

Release 1.4 adds antenna diodes at the input pins, 69 spare groups and a
revision set in metal to the base layers, so the layout was rebuilt from the
floorplan. The only RTL change is the revision wrapper (``ste_revision``,
0x02). Runs 48 to 51 built the layout, runs 52 and 53 recorded and released
it, and the trial metal fix then found five revision bits that no fix could
move. Runs 55 and 56 recorded and released the layout routed with those
bits freed.

The first layouts
-----------------

Run 48 (commit fc0476a) placed 69 groups by a lattice over the band, the
center region and the SRAM channels, and a diode beside the cell nearest each
input pin. Sign-off read +0.959 ns of setup and +0.080 ns of hold. Every
check that builds the RTL stopped, since ``design.json`` did not list the
wrapper, so its tie cells had no models (fixed in 158a02f). The revision
check failed: the flow set each bit's unused tie cell beside the used one,
and the legalizer then parted the pairs by 5.9 to 16.8 um, one of them across
two rows. Each pair is now set on one row and held before legalizing.

That change alone moved the placement enough to lose 0.26 ns of setup and
0.027 ns of hold (run 49). The worst setup path ran through the rule compare,
with a ``nand4_1``, which the kit has in drive 1 only, on 86 fF:

.. code-block:: text

   u_classifier.u_upper.vector[40]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)   2.7748
   ... seven rebuffer stages ...                                     5.2061
   _40089_/X (sg13g2_and4_1)                                         5.7346
   _40095_/Y (sg13g2_nand4_1)        86.2 fF  slew 1.553  +1.3437    7.0783
   _40108_/Y (sg13g2_nor4_1)                  slew 0.892  +1.1392    8.2175
   u_classifier.u_upper.hits[14]$_DFF_PP0_/D                         8.9340
   slack (MET)                                                       0.6978

The worst hold paths ran from the result registers into the SRAMs' write data,
which hold repair leaves alone, so that no delay cell stands in the
add-and-forward loop. Only the clock-tree stage delays them, at the SRAM pin,
on the estimated wires. The ECO stage, which had repaired only ends below
zero, now repairs every end below 0.75 ns of setup and delays every SRAM input
below 0.07 ns of hold on the extracted layout (5f75746). On run 50 it resized
two cells of that path and delayed 20 SRAM inputs, and sign-off gave +0.922
and +0.088 ns. Run 50's whole sign-off passed but for the record, whose
figures had moved.

The views check then found the pin diodes far from the cells that they guard:
the port fences had pushed 107 of them to the fence edge, ``scan_mode``'s
diode had ended behind a repair buffer, and the placer had later pulled port
buffers away. Each stage after a repair now puts a strayed diode back on its
port net and beside the cell nearest the pin, in that cell's fence (92a168a).
Every diode then stands within 12 um of its cell, and check-views passed
(run 51, ``runs/14-pin-antennas.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - setup ns
     - hold ns
   * - 46
     - 8b1cae4
     - release 1.3
     - +0.727
     - +0.061
   * - 48
     - fc0476a
     - spares, pin diodes, revision cells
     - +0.959
     - +0.080
   * - 49
     - 1bb9b3e
     - revision pairs held on one row
     - +0.698
     - +0.053
   * - 50
     - 5f75746
     - ECO to 0.75 ns setup, SRAM inputs to 0.07 ns hold
     - +0.922
     - +0.088
   * - 51, 52
     - 92a168a
     - pin diodes kept beside their cells
     - +0.890
     - +0.090

The layout of runs 52 and 53
----------------------------

Run 52, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
92a168a, took 47 minutes. It rebuilt the final DEF of run 51 byte for byte
and gave ``SIGNOFF PASS ste: 29 passed``, with every own check,
``check-views`` and simulation passing.

.. code-block:: text

   figures: ... power_mw=126.8 period_ns=8 setup_slack_ns=0.89004 hold_slack_ns=0.089817 ...
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, run 46
     - release 1.4, run 52
     - release 1.4, run 55
   * - setup, slow
     - +0.727 ns
     - +0.890 ns, the rule compare
     - +0.903 ns, ``host_out_data[54]``
   * - hold, fast
     - +0.061 ns
     - +0.090 ns, an SRAM write data input
     - +0.086 ns, the ``up`` FIFO in shift
   * - placed cells, cell area
     - 1.830 mm2
     - 66,408 cells, 1.863 mm2
     - 66,491 cells, 1.866 mm2
   * - starting utilization, own cells and with spares and diodes
     - 58.70%
     - 58.70%, 59.43%
     - the same
   * - south band at placement
     - 64.1%
     - 64.8%
     - the same
   * - core_clk skew and insertion, slow
     - 0.322 and 2.604 ns
     - 0.356 and 2.599 ns
     - 0.361 and 2.596 ns
   * - capture skew, dn and up, slow
     - 0.021 and 0.010 ns
     - 0.030 and 0.046 ns
     - 0.030 and 0.046 ns
   * - capture insertion, dn and up, slow
     - 0.825 and 0.809 ns
     - 0.853 and 0.845 ns
     - 0.854 and 0.847 ns
   * - power in the traffic window
     - 124.4 mW
     - 126.8 mW
     - 126.9 mW
   * - static drop, VDD
     - 0.069%
     - 0.086% (1.04 mV)
     - 0.086% (1.03 mV)

The power rose by 2.4 mW. Sequential cells take 0.85 mW more (43.4 mW), of
which the 138 spare flops take 0.76 mW at their clock pins, the clock trees
0.97 mW more (19.0 mW) with those flops among their sinks, and other logic
0.5 mW more (13.6 mW), while the SRAMs stay at 50.9 mW
(``make power-breakdown``). The spare gates, ties and diodes take only
leakage. That is still 40.8% below release
1.1's 214.3 mW in the same window. The drop's worst point moved to VDD at a
cell in the band near x 778 um. Its cause was not traced.

Run 53, ``make release`` from a clean checkout of d3254f7, which carries run
52's figures, took 39 minutes. It rebuilt the same final DEF and gave
``SIGNOFF PASS ste: 30 passed``, with the lock (2 of 2) and the record (19 of
19) compared, and every own check, ``check-views`` and simulation passed.

The revision bits
-----------------

The trial metal fix on run 52's layout (``runs/16-metal-fix-trial.rst``)
could move only three of the eight revision bits. On bits 1, 3, 4, 5 and 7
other nets' Metal2 covered the unused tie cell's pin, and the router found no
way in, although ``make check-revision-ties`` had passed: it measured the
pair's reach, not the way in. Routing now keeps Metal2 off each unused tie
cell with an obstruction, which the metal fix stage takes away for a bit that
it moves (83cef46), and the check fails where another net's Metal2 covers an
unused pin (a31faa7). On run 52's layout the check then failed on exactly
those five bits. On a scratch copy of the new layout the stage moved all
eight bits in one change (0x02 to 0xFD) with no router or antenna violation.
The placement is unchanged, so the spare, floorplan and region figures
stand.

Run 55, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
a31faa7, gave ``SIGNOFF PASS ste: 29 passed``, and every own check,
``check-views`` and simulation passed. Setup moved to +0.903 ns, now at
``host_out_data[54]`` against its port budget, with +0.962 ns at the
registers (an SRAM read), and hold to +0.086 ns (the ``up`` FIFO's output
register in shift). The power is 126.9 mW (sequential 43.3, clock 19.0,
SRAMs 50.9, other logic 13.7 mW) and the drop 0.086% on VDD. Runs 52 and 53
are superseded. Run 56, ``make release`` from a clean checkout of a29945f,
which carries run 55's figures, took 41 minutes, rebuilt the same final DEF
and gave ``SIGNOFF PASS ste: 30 passed`` with the lock (2 of 2) and the
record (19 of 19) compared, and every own check, ``check-views`` and
simulation passed. ``make ci`` from a fresh clone of a29945f, through
``.ci/run`` with an empty home, gave ``ci: 22 passed, 0 failed`` in 2644 s.

.. code-block:: text

   figures: ... power_mw=126.89 period_ns=8 setup_slack_ns=0.90274 hold_slack_ns=0.085666 ...
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not checked
-----------

* The spare gates' outputs are open and their inputs tied, so no simulation
  exercises them. The trial fix (``runs/16-metal-fix-trial.rst``) used one
  gate and one flop.
* The kit's extra DRC rules and density rules were not run on this layout.
