Metal fix trial on release 1.6
==============================

Release 1.6 reads revision 0x03, and its netlist and placement changed, so
the trial fix of ``runs/16-metal-fix-trial.rst`` and
``runs/18-metal-fix-fill.rst`` no longer applied. The patch's revision hunks
expected 0x02, the change script named ``_27863_``, the status gate of the
release 1.5 netlist, and ``spare_band_02`` no longer stands beside the bad
command counter. The trial was made again with the fewest changes that fit
the new layout and signed off on a copy of the release 1.6 layout (final DEF
sha256 ``ed35be66...``) as run 75, from commit f3d6264. The fix is neither
released nor run in CI.

The change
----------

The functional change is the same as before. Bit 31 of status register 6
reads bit 1 of the bad command count in Gray code, registered from the
count's next value. Only the values and names below changed:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.5 trial
     - release 1.6 trial
   * - ``trial.patch``, model and revision wrapper
     - 0x02 to 0x06
     - 0x03 to 0x07
   * - ``trial.patch``, bench hunk
     - line 3896
     - line 4008
   * - ``change.tcl``, spare group
     - ``spare_band_02``
     - ``spare_band_03``
   * - ``change.tcl``, status gate pin
     - ``_27863_/A1``
     - ``_27934_/B1``
   * - file titles
     - release 1.4
     - release 1.6

Revision bit 2 is still the bit that moves, since 0x03 leaves it on its
tie-low. ``move_revision_bit`` finds its cells by name, so the change script
names no revision gate.

The status gate was found as before, as the cell that takes
``u_command.bad_commands[31]`` into the status multiplexer. In the release 1.6
netlist this is the ``sg13g2_a22oi_1`` ``_27934_``, whose other pair is
``up_malformed[31]``, and the count's top bit is on its B1 pin, not on A1.

The spare group was taken beside the counter, as the plan asks. On release
1.6 the count's low flops are placed about 330 um east of where they were on
release 1.5:

.. list-table::
   :header-rows: 1

   * - cell, um
     - release 1.5
     - release 1.6
   * - ``bad_commands[0]`` flop
     - (959.5, 65.9)
     - (1290.7, 62.2)
   * - ``bad_commands[1]`` flop
     - (966.2, 62.2)
     - (1288.8, 50.8)
   * - status gate
     - ``_27863_`` (853.4, 47.0)
     - ``_27934_`` (1304.2, 137.8)
   * - ``spare_band_02_xor2``, distance to the two flops
     - 37 and 47
     - 372 and 381
   * - ``spare_band_03_xor2``, distance to the two flops
     - 272 and 269
     - 100 and 110

The spares are fixed and did not move. ``spare_band_03_flop0`` lies 158 um
from the status gate. Its clock comes from leaf
``clknet_leaf_8_core_tap_u_update1_registers_clock17178``, the tap that
clocks the counter's flops, and both trace back through the core trunk to
``u_core_clock_mux.u_cell``. Its clear traces back through the core reset
tree to ``_26588_``, as the counter's does, so the spare flop is clocked and
cleared as the patched RTL's register is.

The fix
-------

``make metal-trial TRIAL_BASE=`` the copy ``TRIAL_OUT=`` a scratch folder
``THREADS=4`` (``make -n`` first showed that no release stage would run)
made the change:

.. code-block:: text

   eco_metal: release layout has 144234 cells and 69073 nets, revision 0x03
   eco_metal: _27774_/A2 moved from _04043_ to _24716_
   eco_metal: Metal2 keep-out over u_command.u_revision.g_bit\[2\].u_high taken away
   eco_metal: spare_band_03_xor2/A moved from spare_band_03_high to _05481_
   eco_metal: spare_band_03_xor2/B moved from spare_band_03_low0 to _05484_
   eco_metal: spare_band_03_flop0/D moved from spare_band_03_low1 to bad_count_gray_next
   eco_metal: _27934_/B1 moved from u_command.bad_commands\[31\] to scan_spare_band_03_flop0_Q
   eco_metal: 10 nets touched, revision 0x07
   eco_metal: wiring of 68623 other nets held
   eco_metal: fill taken away in the way of the new wires: Metal2 1 Metal3 9 Metal4 8 (0 s)

The ten nets touched are the six of the table above (``_04043_``,
``_24716_``, ``_05481_``, ``_05484_``, ``bad_count_gray_next`` and
``scan_spare_band_03_flop0_Q``), the group's three tie nets and
``u_command.bad_commands[31]``, which the status gate left. Their routed
length rose from 187 um to 527 um, of which the spare flop's output takes
176 um to the status gate on Metal2 to Metal5. From ``reports/eco_metal.rpt``:

.. code-block:: text

   | cells, wires or fill changed outside the change, Metal1 wire | 0 |
   | fill taken away, Metal1 | 0 |
   | fill taken away, Metal2 | 1 |
   | fill taken away, Metal3 | 9 |
   | fill taken away, Metal4 | 8 |
   | fill taken away, Metal5 | 0 |
   | fill taken away, TopMetal1 | 0 |
   | fill set aside for routing | no |
   | fill too close to the touched nets | 0 |
   | router violations | 0 |
   | antenna violations, all nets | 0 |
   | unrouted nets | 0 |
   | edit and routing time s | 17 |

The 18 fill shapes taken away hold 41.1 um2 of the release's 639,253 fill
shapes, against 5 shapes on release 1.5, since the new wires run about
100 um from the group to the counter and 160 um back to the status gate:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes taken away
     - area um2
   * - Metal2
     - 1
     - 7.0
   * - Metal3
     - 9
     - 25.3
   * - Metal4
     - 8
     - 8.8

No spare diode was needed. The stage took 47 s and the whole target 2 min
15 s, with the patched RTL's synthesis (43,378 cells, 19,523 flops) 11 s, the
GDS merge and fill step 52 s and the compare 40 s. The stage's timing of the
fix, with the fill grounded, equals the release build's ``final_slack.rpt``
line for line (``func`` slow ``core_clk`` +0.721 ns setup, fast +0.070 ns
hold).

The change's own paths, timed with the stage's parasitics, lie far from the
worst. The spare flop's data input has 2.24 ns of setup and 0.95 ns of hold
slack at slow (5.65 and 0.34 ns at fast), and its output 5.18 ns of setup
into ``response_entry[6].word[31]`` at slow and 0.28 ns of hold at fast. Its
output net carries 0.045 pF at slow.

GDS comparison
--------------

``make check-gds-base``, run by the target, passed:

.. code-block:: text

   gds_base: cells compared, 0 differ on a layer below Via1, 0 in one file only (7.3 s)
   gds_base: 860134 and 860158 instances in the top cell, 15 placements in the release only and 39 in the fix only (39.5 s)
   gds_base: 8/0: 4 places of changed wiring or instances, 0 shapes differ (0.0000 um2), 0 texts differ (39.6 s)
   gds_base: PASS, 24 layers below Via1 and markers equal (40 s)

``make check-gds-base-bad`` on the release 1.6 GDS failed the compare as it
must on all five cases in 3 min 27 s (a moved cell with 7 layers differing,
8/0 alone, ``ste_DEF_FILL`` on 8/22, 1/22 and 30/23).

Sign-off
--------

``make metal-trial-signoff SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` passed in
83 min at four cores:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 496 s
   PASS  equiv        6 of 6 items passed, 3318 s
   PASS  rtl          6 of 6 items passed, 4202 s
   PASS  slack        36 of 36 items passed, 4485 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS metal_trial: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen table found no change of the base layers, the pins or the outline
and counted 11 nets rerouted, as on release 1.5. Equivalence proved 19,523 of
19,523 registers and 66 of 66 outputs equal to the patched RTL's synthesis
and to the patched RTL itself, with ``scan_en`` at 0. The kit's deck ran 590
rules with no violation, LVS compared 144,234 instances and 69,832 nets with
no fault, no net breaks an antenna rule, and the patched bench, gate
simulation, coverage (100% of lines and branches) and mutants (96.7%) passed.
The workload takes 131.0 mW, and the static drop is 0.046%.

The release figures come from ``signoff run signoff/ste.toml --only
slack,electrical -D stage=`` the copied release folder, which passed both
checks. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release
     - setup, fix
     - hold, release
     - hold, fix
   * - func, slow
     - 0.911
     - 0.911
     - 0.211
     - 0.211
   * - func, typical
     - 2.501
     - 2.501
     - 0.120
     - 0.120
   * - func, fast
     - 3.054
     - 3.054
     - 0.074
     - 0.074
   * - shift, slow
     - 25.961
     - 25.961
     - 0.211
     - 0.211
   * - shift, typical
     - 27.450
     - 27.450
     - 0.120
     - 0.120
   * - shift, fast
     - 28.264
     - 28.264
     - 0.074
     - 0.074

Both worst setup paths are the SRAM read ``u_update2.u_sram2`` to
``u_update2.memory_word[85]`` at slow, and both worst holds the write of
``u_update1.result_word[114]`` into ``u_update1.u_sram3`` at fast. Slew,
capacitance and fanout kept their worst pins and figures. Unlike release
1.5, where the rewired revision gate sat on the fix's worst path, the fix
leaves setup at the release's +0.911 ns.

The trial's rows
----------------

The trial's rows in ``runs/signoff.csv`` held the release 1.5 fix, and a
sign-off of this fix with ``--only slack`` first gave setup and hold outside
the record check's 2% of them. As for run 57 on the first filled layout, the
run was therefore made with ``--record``, which wrote the trial's rows again
and left the release rows as they were:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 fix
     - release 1.6 fix
   * - setup_slack_ns
     - 0.86747
     - 0.911043
   * - hold_slack_ns
     - 0.085666
     - 0.074462
   * - power_mw
     - 126.889
     - 131.013
   * - cell_area_um2
     - 1.86552e+06
     - 1.84141e+06
   * - wire_length_um
     - 6.59226e+06
     - 6.75317e+06
   * - synth_cells
     - 43442
     - 43378
   * - bench_cycles, traffic start and end ns
     - 17865, 8005, 104029
     - 17864, 7998, 104022

A later run of this fix without ``--record`` compares with these rows, as
run 66 did.

Not checked
-----------

The lock check was not applicable, because this checkout has no locked files
beside it, so the locked limits were not compared in this run. The project's
own checks, simulations and views (``make checks``, ``make sims``,
``make check-views``), the project's own equivalence check, ``make check-spares`` and
``make check-revision-ties`` were not run on the fix. ``make fill-timing``
was not run on it, and sign-off's timing leaves the fill out. The kit's
density and extra rules were not run on the fix's GDS, from which 41.1 um2
of fill was taken away. No spare diode was needed and the fill was never set
aside, so neither branch of the stage ran. The fix is on the layout of DEF
``ed35be66...``, and it must be made again if the released layout differs.
