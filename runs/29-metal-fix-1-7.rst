Metal fix trial on release 1.7
==============================

Release 1.7 reads revision 0x04, which already holds revision bit 2 on its
tie-high. The trial fix of ``runs/24-metal-fix-1-6.rst`` moves that bit, so
``move_revision_bit`` would refuse it and the metal stage would stop, and the
patch's revision hunks expected 8'h03. The netlist and placement changed too,
so the spare group and the status gate of the 1.6 trial no longer stand
beside the bad command counter. The trial was made again with the fewest
changes that fit the new layout and signed off on the release 1.7 layout
(final DEF sha256 ``4aff6984...``, read in place and never written) as run
85, from commit cd8f61d. The fix is neither released nor run in CI.

The change
----------

The functional change is the same as before. Bit 31 of status register 6
reads bit 1 of the bad command count in Gray code, registered from the
count's next value. Only the values and names below changed:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.6 trial
     - release 1.7 trial
   * - ``trial.patch``, model and revision wrapper
     - 0x03 to 0x07
     - 0x04 to 0x0C
   * - ``trial.patch``, bench hunk
     - line 4008
     - line 4008
   * - ``change.tcl``, revision bit
     - ``move_revision_bit 2 high``
     - ``move_revision_bit 3 high``
   * - ``change.tcl``, spare group
     - ``spare_band_03``
     - ``spare_band_15``
   * - ``change.tcl``, status gate pin
     - ``_27934_/B1``
     - ``_27839_/A1``
   * - file titles
     - release 1.6
     - release 1.7

Bit 3 is held low by 0x04 and on its tie-low, and moving it gives 0x0C, the
plan's example. The bench has not changed since release
1.6, so its hunk still starts at line 4008, and ``patch`` applies all seven
hunks to the release 1.7 sources with no offset or fuzz.

The status gate was found as before, as the cell that takes
``u_command.bad_commands[31]`` into the status multiplexer. In the release
1.7 netlist this is the ``sg13g2_a22oi_1`` ``_27839_``, with the count's top
bit on A1 and ``up_malformed[31]`` on B1. The net's only other loads are the
incrementer's ``_29237_`` and the scan input of ``spare_band_15_flop1``.

The spare group was taken beside the counter, as the plan asks. On release
1.7 the count's low flops are placed about 450 um west of where they were on
release 1.6. Distances are Manhattan distances between cell origins, in um:

.. list-table::
   :header-rows: 1

   * - cell
     - release 1.6
     - release 1.7
   * - ``bad_commands[0]`` flop
     - (1290.7, 62.2)
     - (836.6, 164.2)
   * - ``bad_commands[1]`` flop
     - (1288.8, 50.8)
     - (828.0, 168.0)
   * - status gate
     - ``_27934_`` (1304.2, 137.8)
     - ``_27839_`` (867.8, 243.6)
   * - ``spare_band_03_xor2``, distance to the two flops
     - 100 and 110
     - 456 and 468
   * - ``spare_band_15_xor2``, distance to the two flops
     - 534 and 544
     - 188 and 193

``spare_band_02`` in the south band is as near the two flops as
``spare_band_15`` (381 um for both together), but its flop lies 226 um from
the status gate, against 63 um for ``spare_band_15_flop0``, so
``spare_band_15`` was taken. The spares are fixed and did not move. The
spare flop's clock comes from leaf
``clknet_leaf_100_core_tap_u_update0_registers_clock16850``. The counter's
flops hang on leaves 101 and 105 of the same tap, below the same
``clkbuf_3_4_0`` buffer, and all three trace back through the core trunk to
``u_core_clock_mux.u_cell``. Their clears trace back through the core reset
tree to ``_26461_``, so the spare flop is clocked and cleared as the patched
RTL's register is.

The fix
-------

``make metal-trial TRIAL_BASE=/var/cache/fakfak-ste/base17/ste THREADS=4``
with ``TRIAL_OUT`` left at ``build/metal_trial`` (``make -n`` first showed
that no release stage would run) made the change:

.. code-block:: text

   eco_metal: release layout has 143972 cells and 65887 nets, revision 0x04
   eco_metal: _27690_/A2 moved from _03909_ to _24762_
   eco_metal: Metal2 keep-out over u_command.u_revision.g_bit\[3\].u_high taken away
   eco_metal: spare_band_15_xor2/A moved from spare_band_15_high to _05381_
   eco_metal: spare_band_15_xor2/B moved from spare_band_15_low0 to _05383_
   eco_metal: spare_band_15_flop0/D moved from spare_band_15_low1 to bad_count_gray_next
   eco_metal: _27839_/A1 moved from u_command.bad_commands\[31\] to scan_spare_band_15_flop0_Q
   eco_metal: 10 nets touched, revision 0x0C
   eco_metal: wiring of 65437 other nets held
   eco_metal: fill taken away in the way of the new wires: Metal2 1 Metal4 1 Metal5 1 (0 s)

The ten nets touched are the revision bit's two tie nets (``_03909_`` and
``_24762_``), the two count nets (``_05381_`` and ``_05383_``),
``bad_count_gray_next``, ``scan_spare_band_15_flop0_Q``, the group's three
tie nets and ``u_command.bad_commands[31]``, which the status gate left.
Their routed length rose from 456 um to 837 um. Most of it is the two count
nets, which now run about 190 um each from the counter to the group on
Metal2 to Metal5. The spare flop's output reaches the status gate with
22 um more wire than its scan hop had. From ``reports/eco_metal.rpt``:

.. code-block:: text

   | cells, wires or fill changed outside the change, Metal1 wire | 0 |
   | fill taken away, Metal1 | 0 |
   | fill taken away, Metal2 | 1 |
   | fill taken away, Metal3 | 0 |
   | fill taken away, Metal4 | 1 |
   | fill taken away, Metal5 | 1 |
   | fill taken away, TopMetal1 | 0 |
   | fill set aside for routing | no |
   | fill too close to the touched nets | 0 |
   | router violations | 0 |
   | antenna violations, all nets | 0 |
   | unrouted nets | 0 |
   | edit and routing time s | 15 |

The three fill shapes taken away hold 29.0 um2 of the release's 646,108
fill shapes, against 18 shapes and 41.1 um2 on release 1.6:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes taken away
     - area um2
   * - Metal2
     - 1
     - 7.0
   * - Metal4
     - 1
     - 15.0
   * - Metal5
     - 1
     - 7.0

No spare diode was needed. The whole target took 2 min 5 s. The patched
RTL's synthesis (43,444 cells, 19,523 flops) took 13 s, the stage 44 s, the
GDS merge and fill step 32 s and the compare 35 s. The stage's timing of the
fix, with the fill grounded, equals the release build's ``final_slack.rpt``
line for line (``func`` slow ``core_clk`` +0.744 ns setup, fast +0.070 ns
hold).

The change's own paths, timed with the stage's parasitics, lie far from the
worst:

.. list-table::
   :header-rows: 1

   * - path, ns
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - into ``spare_band_15_flop0/D``
     - 2.556
     - 0.970
     - 5.771
     - 0.344
   * - from the spare flop through ``_27839_/A1``
     - 5.697
     - 0.906
     - 6.959
     - 0.269

The worst path from the spare flop ends at ``response_entry[3].word[31]``
for setup and ``response_entry[5].word[31]`` for hold. Its output net
carries 0.025 pF at slow.

GDS comparison
--------------

``make check-gds-base``, run by the target, passed:

.. code-block:: text

   gds_base: cells compared, 0 differ on a layer below Via1, 0 in one file only (7.5 s)
   gds_base: 847146 and 847164 instances in the top cell, 31 placements in the release only and 49 in the fix only (34.9 s)
   gds_base: 8/0: 13 places of changed wiring or instances, 0 shapes differ (0.0000 um2), 0 texts differ (35.0 s)
   gds_base: PASS, 24 layers below Via1 and markers equal (35 s)

``make check-gds-base-bad GDS_BASE_RELEASE=`` the release 1.7 GDS, with its
reports in the trial's folder, failed the compare as it must on all five
cases in 3 min 50 s (a moved cell with 7 layers differing, 8/0 alone,
``ste_DEF_FILL`` on 8/22, 1/22 and 30/23).

Sign-off
--------

``make metal-trial-signoff TRIAL_BASE=/var/cache/fakfak-ste/base17/ste
SIGNOFF_CORES=4 SIGNOFF_FLAGS=--record`` passed in 87 min at four cores:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 1997 s
   PASS  equiv        6 of 6 items passed, 2311 s
   PASS  slack        36 of 36 items passed, 2315 s
   PASS  rtl          6 of 6 items passed, 3910 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_traffic_start_ns=7998 bench_traffic_end_ns=1.0402e+05 bench_records_per_cycle=1 bench_cycles=17864 synth_cells=43444 die_area_um2=4.7422e+06 core_area_um2=4.7218e+06 cell_area_um2=1.803e+06 wire_length_um=6.6196e+06 power_mw=126.12 period_ns=8 setup_slack_ns=0.91466 hold_slack_ns=0.033379 timed_endpoints=97840 exceptions=15 excepted_endpoints=866 max_delays_ns=14
   SIGNOFF PASS metal_trial: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen table found no change of the base layers, the pins or the outline
and counted 11 nets rerouted, as on the earlier trials. Equivalence proved
19,523 of 19,523 registers and 66 of 66 outputs equal to the patched RTL's
synthesis and to the patched RTL itself, with ``scan_en`` at 0. The kit's
deck ran 590 rules with no violation, LVS compared 143,972 instances and
66,646 nets with no fault, and no net breaks an antenna rule. The patched
bench, gate simulation, coverage (100% of lines and branches) and mutants
(96.7%) passed. The workload takes 126.1 mW, and the static drop is 0.082%
on VDD.

The release figures come from ``signoff run signoff/ste.toml --only
slack,electrical -D stage=`` a folder that links the release's netlist, DEF
and GDS, which passed both checks in 270 s. All 55 of its slack and
electrical items read exactly as the fix's, with the same worst pins and
paths. Worst slack in ns, for the release and the fix alike:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - 0.915
     - 0.200
   * - func, typical
     - 2.459
     - 0.118
   * - func, fast
     - 3.047
     - 0.056
   * - shift, slow
     - 26.141
     - 0.200
   * - shift, typical
     - 27.485
     - 0.119
   * - shift, fast
     - 28.239
     - 0.033

The worst setup path is the SRAM read ``u_update2.u_sram2`` to
``u_update2.memory_word[77]`` at slow. The lowest hold, +0.033 ns, is the
shift-mode path from ``u_dn_capture.overflow_count[20]`` to
``u_command.u_dn_overflow_sync.stage1[20]`` at fast, which the fix does not
touch. In ``func`` the worst hold is the write of
``u_update0.result_word[20]`` into ``u_update0.u_sram0`` at fast.

Timing with the fill counted
----------------------------

Sign-off's extraction leaves the fill out, so the fix was timed again with
the fill joined to VSS, as ``make fill-timing`` does for the release.
``flow/fill_ground.tcl`` joined the fix's 646,105 fill shapes to VSS on a
copy of its database, and the copy was given the trial's synthesis and
patched sources. ``signoff run signoff/metal_trial.toml --only
parasitics,slack,clocks,electrical,power`` on it passed all five checks in
1,039 s. ``make check-ports check-clocks`` then read that run's SPEF at each
corner, and ``checks/fill_timing.py`` set its figures beside the fix's own
sign-off run. Both passed. These steps were run by hand with the target's
commands, since ``make fill-timing`` signs off ``signoff/ste.toml`` and its
copy's rule hangs on the main flow's stages, which would have rebuilt the
trial folder from synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - fix, without fill
     - fix, with grounded fill
   * - setup, func, slow
     - +0.915 ns
     - +0.853 ns
   * - setup, shift, slow
     - +26.141 ns
     - +26.081 ns
   * - hold, func, slow
     - +0.200 ns
     - +0.224 ns
   * - hold, func, fast
     - +0.056 ns
     - +0.088 ns
   * - hold, shift, fast
     - +0.033 ns
     - +0.088 ns
   * - wire capacitance, slow
     - 1178.7 pF
     - 1282.6 pF
   * - power, typical, workload
     - 126.12 mW
     - 127.37 mW

With the fill counted, setup is set by the rule compare
(``u_classifier.u_upper.vector[47]`` to ``u_classifier.u_upper.hits[3]``)
and hold by the SRAM write ``u_update0.result_word[120]`` into
``u_update0.u_sram3`` at fast in both modes. Neither path passes through the
cells or nets of the fix. The clock and port checks on the same
parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - router's SPEF, fill grounded
     - sign-off's SPEF, fill grounded
   * - core_clk skew and insertion, slow
     - 0.324 and 2.642 ns
     - 0.318 and 2.637 ns
   * - core_clk skew and insertion, fast
     - 0.186 and 1.210 ns
     - 0.188 and 1.212 ns
   * - capture insertion, dn and up, slow
     - 0.870 and 0.860 ns
     - 0.866 and 0.853 ns
   * - capture skew, dn and up, slow
     - 0.029 and 0.018 ns
     - 0.028 and 0.018 ns

Density and the project's checks
--------------------------------

The project's own layout checks were pointed at the fix with make variables
(``BUILD=build/metal_trial/layout CHECK_THREADS=4``, and
``CHECK_REVISION=0C`` for the revision ties). check-outline read the
release folder's abstract ``views/ste.lef``, as the release build's own run
of the check did, since a metal fix keeps the pins and outline.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - check-density
     - PASS
     - every layer's global and window figures equal the release's to
       0.01%, Metal2 to Metal5 windows 29.08% to 57.97%
   * - check-spares
     - FAIL, 5 misses
     - the five pins of ``spare_band_15`` that the fix uses, 68 other groups
       complete
   * - check-revision-ties
     - PASS
     - revision 0x0C in the layout, bit 3 on ``u_high``
   * - check-outline
     - PASS
     - report equal to the release's
   * - check-delay-cells
     - PASS
     - 2,554 delay cells outside the trees, none over its limit
   * - check-topmetal
     - PASS
     - report equal to the release's
   * - check-ports
     - PASS
     - both ports within 0.3 ns skew and 1.0 ns insertion at both corners
   * - check-clocks
     - PASS
     - core_clk skew 0.324 ns and insertion 2.642 ns at slow

Every report but the spare and revision tie reports is equal line for line
to the one that the release build holds, apart from the folder names. check-spares holds each group
unused, with its gate inputs on the group's ties, its outputs open and its
flops driving only the scan chain, so on a fix it must report the group that
the fix used:

.. code-block:: text

   MISS: spare_band_15_xor2/B is not tied by a tie cell of its group
   MISS: spare_band_15_xor2/A is not tied by a tie cell of its group
   MISS: spare_band_15_xor2/X is not open
   MISS: spare_band_15_flop0/D is not tied low by a tie cell of its group
   MISS: spare_band_15_flop0 drives _27839_/A1 outside the scan chain

Its coverage figures did not change (the worst covered cell is 142.3 um from
a group).

The trial's rows
----------------

The trial's rows in ``runs/signoff.csv`` held the release 1.6 fix. Setup and
hold of this fix lie outside the record check's 2% of them, so the first run
was made with ``--record``, which wrote the trial's rows again and left the
release rows as they were:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 fix
     - release 1.7 fix
   * - setup_slack_ns
     - 0.911043
     - 0.914665
   * - hold_slack_ns
     - 0.074462
     - 0.033379
   * - power_mw
     - 131.013
     - 126.124
   * - cell_area_um2
     - 1.84141e+06
     - 1.80303e+06
   * - wire_length_um
     - 6.75317e+06
     - 6.61963e+06
   * - synth_cells
     - 43378
     - 43444

A later run of this fix without ``--record`` compares with these rows.

Not checked
-----------

The lock check was not applicable, because this checkout has no locked files
beside it, so the locked limits were not compared. The kit's own density
deck (``make density-deck``) and its extra rules were not run on the fix's
GDS, and sign-off's density check stayed off. The floorplan and region
checks were not run, since the fix's folder holds no placement database.
The project's simulations, views and own equivalence check (``make sims``,
``make check-views``), the hold cell classes and the clock level table were
not run on the fix, and no bad case of the layout checks was run again.
Release 1.7's own timing with the fill counted was not taken here, so the
fix's +0.853 ns is compared only with the fix without fill. The fix is on the
layout of DEF ``4aff6984...`` (fix DEF ``85dc74d0...``), and it must be made
again if the released layout differs.
