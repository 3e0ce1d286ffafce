Power at full rate
==================

Sign-off now takes power, and the static drop from it, over the workload run's
traffic stretch (``traffic_start_ns`` to ``traffic_end_ns``, 8005 to
104029 ns), where both ports send one record every two forwarded-clock cycles
and the merge passes one record per core cycle. Release 1.1 was signed off at
126.9 mW averaged over the whole run (run 30), of which about a third is
configuration, the clearing walk and the final readback.

Baseline
--------

Run 32 is sign-off's power and drop checks (``make power``) on the layout of
run 31, the clean-checkout rebuild of release 1.1 (903ce1e), with the locked
limits that carry the window. ``make power-breakdown`` (``checks/power``)
splits ``power/instances.tsv`` by unit and cell class, traces the clock trees
from the clock muxes to find the gate above each flop, and reads the enables
of each SRAM from the workload's activity.

.. list-table:: Sign-off groups in the window, mW
   :header-rows: 1

   * - figure
     - runs 30 and 31, whole run
     - run 32, window
   * - total
     - 126.9
     - 174.3
   * - sequential
     - 52.5
     - 58.1
   * - clock
     - 18.2
     - 18.9
   * - macro (SRAMs)
     - 41.8
     - 80.5
   * - combinational
     - 14.4
     - 16.8
   * - internal
     - 104.9
     - 149.6
   * - switching
     - 22.0
     - 24.6
   * - leakage
     - 0.03
     - 0.03
   * - static drop, % of 1.2 V
     - 0.058
     - 0.058

The figures line of run 32 and some lines of its breakdown:

.. code-block:: text

   figures: power_mw=174.28
   | sequential_power_mw | 58.120 |
   | clock_power_mw | 18.858 |
   | macro_power_mw | 80.467 |
   | u_update0.u_sram0 | 0.999 | 0.999 | 0.999 | 0.999 | 0.008 | 9.89 |
   | u_classifier.u_lower.g_rule[*].u_gate | 36 | 4644 | 0.00% | 6.85 |

.. list-table:: Run 32 by unit, mW (cells without a unit name go to the unit that most of their loads belong to)
   :header-rows: 1

   * - unit
     - total
     - SRAMs
     - flops
     - clock buffers
     - buffers and logic
   * - update 0 and 1 SRAMs, latency half (SRAMs 0, 1)
     - 39.8
     - 39.5
     -
     -
     - 0.3
   * - update 0 and 1 SRAMs, count half (SRAMs 2, 3)
     - 39.6
     - 39.4
     -
     -
     - 0.2
   * - rule store
     - 17.0
     -
     - 13.7
     -
     - 3.3
   * - core_clk tree
     - 16.9
     -
     -
     - 16.7
     - 0.2
   * - command unit
     - 7.3
     -
     - 5.7
     -
     - 1.6
   * - classifier, without the rule store
     - 7.0
     -
     - 2.8
     -
     - 4.2
   * - update units 0, 1, 2 (registers)
     - 16.8
     -
     - 15.4
     -
     - 1.4
   * - FIFOs, dn and up
     - 11.1
     -
     - 8.4
     -
     - 2.7
   * - merge
     - 4.4
     -
     - 3.4
     -
     - 1.0
   * - latency tracker, with its SRAMs
     - 6.0
     - 1.5
     - 3.7
     -
     - 0.8
   * - capture ports, dn and up
     - 3.9
     -
     - 3.3
     -
     - 0.6
   * - profile keys 0, 1, 2
     - 2.2
     -
     - 1.7
     -
     - 0.5
   * - dn_fclk and up_fclk trees
     - 2.0
     -
     -
     - 1.9
     - 0.1

By cell class the SRAMs take 80.5 mW (46%), the 19,655 flops 58.1 mW (33%),
clock buffers 18.6 mW, repair and fanout buffers 13.0 mW, hold buffers 1.2 mW,
the 116 clock gates 0.3 mW and other logic 2.6 mW.

Where it goes
-------------

SRAM accesses. Every valid slot reads and writes all four SRAMs of its update
unit, so units 0 and 1 make one read and one write on each of eight macros in
99.9% of the window's cycles, at 36 pJ a read and 42 pJ a write (the macro's
Liberty). Unit 2 is idle in this run, since the workload's random
configuration leaves profile 2 disabled in sign-off's netlist run. An RTL run of
the same test with the SRAM monitor (``make power-sram``) counted the writes
that change the stored word. That run was the simulator's own, which
configured the profiles differently from the same seed; :doc:`13-release-1-3`
gives the cause and the figures with every unit busy.


.. list-table:: Accesses per cycle in the window, update unit 0 (unit 1 within 0.01)
   :header-rows: 1

   * - SRAM
     - holds
     - reads
     - writes
     - writes that change the word
   * - 0
     - latency minimum and maximum
     - 0.999
     - 0.999
     - 0.008
   * - 1
     - latency sum
     - 0.999
     - 0.999
     - 0.234
   * - 2
     - bytes, low 32 bits
     - 0.999
     - 0.999
     - 0.679
   * - 3
     - count and bytes, high 8 bits
     - 0.999
     - 0.999
     - 0.999

Only 24% of the records carry a latency (2,888 of 12,000), so three quarters of
the latency-half writes put back the word that was read. The read of a slot
whose bin is in one of the three slots ahead is also wasted, because
forwarding replaces its data.

Rule store. The 9,216 rule flops sit under 72 clock gates that were enabled in
none of the window's cycles, yet they took 13.7 mW, 1.3 to 1.7 uW a flop. Their
data inputs are the rule value and mask, formed from ``slot_record``, so every
record toggled them (0.23 to 0.45 of the cycles) together with the 3.3 mW of
buffer trees that fan each of the 128 bits out to 72 flops.

Clock gating. 14,187 of the 19,655 flops sit under a gate. The FIFO storage
and merge queue gates are enabled in 6.25% of the cycles, the FIFO output gates
in 50%, and the command unit's beat and skid gates in every cycle. Of the
5,468 ungated flops, 3,300 load a new value in under 10% of the cycles and take
17.5 mW; the largest are the tracker's entry valid flags (512 flops, 0.07%,
2.2 mW), the command unit's status and response registers (733 flops, 3.9 mW)
and the latency fields of the profile keys and update units (about 430 flops,
2.2 mW).

Changes
-------

Each change was judged by sign-off's power check in the same window on a
routed layout before it was taken.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - threads
     - power mW
     - SRAMs
     - sequential
     - change
   * - 32
     - 903ce1e (release 1.1)
     - 8
     - 174.3
     - 80.5
     - 58.1
     -
   * - 33
     - 32335dc, rule data held outside rule writes
     - 4
     - 162.7
     - 80.5
     - 44.8
     - -11.6 (-6.7%)
   * - 34
     - 903ce1e with the update unit of 78489de, without the clamp move
     - 4
     - 126.1
     - 34.4
     - 56.9
     - -48.2 (-27.6%)
   * - 35
     - 78489de, both changes and the clamp move
     - 8
     - 108.1
     - 34.4
     - 42.3
     - -66.2 (-38.0%)
   * - 40
     - 91d267b, with the layout changes below (release 1.2)
     - 8
     - 107.5
     - 34.4
     - 42.2
     - -66.8 (-38.3%)

Rule data (32335dc). The mask is ANDed with the rule-write decode, so the value
and mask operands are zero outside rule writes. The rule store fell from 17.0
to 0.3 mW. The clock group rose by 4.4 mW in run 33, which is the layout of a
4-thread run, and came back to 18.8 mW in run 35.

Count and latency halves (78489de). The latency half (SRAMs 0 and 1) is read
and written only for a record with a latency and for counter reads, with its
own valid flags and forwarding selects, and a half is not read when a slot
ahead of it in that half has the same bin. The bin compares moved from C9 to C8
for this and are registered, and the clamp of the latency to 16 bits moved from
the profile key (C7) to C10, which takes 192 flops out of the pipelines. In
run 35 the SRAMs read 0.19 to 0.22 of the cycles and write 0.24 in the latency
half, and read 0.68 to 0.74 in the count half:

.. code-block:: text

   | u_update0.u_sram0 | 0.222 | 0.240 | 0.196 | 0.234 | 0.008 | 0.58 |
   | u_update0.u_sram2 | 0.680 | 0.999 | 0.767 | 0.999 | 0.679 | 7.45 |

The SRAM group fell from 80.5 to 34.4 mW. Starting utilization fell from 58.99%
to 58.67% in run 35 (58.70% in run 40, whose synthesis has 19,523 flops
against 19,655).

Run 35's whole sign-off passed every check but ``record``, whose recorded
power (126.92 mW) and excepted endpoints (864, now 862) belong to release 1.1:
coverage 100% of lines and branches, mutants 96.7% and 95.0% with the same two
survivors as release 1.1, equivalence, gate-level simulation, crossings, DRC
and LVS.

Layout
------

The two changes left setup and hold short of release 1.1 (+0.893 and
+0.056 ns). Run 36 is the layout with the moved east strap (e129b72):

.. list-table:: Sign-off slack in ns, the rest of the flow as in release 1.1 unless the row says otherwise
   :header-rows: 1

   * - run
     - flow
     - setup, func, slow
     - hold, func, fast
     - hold, shift, fast
     - power mW
   * - 36
     - e129b72
     - +0.760
     - +0.030
     - +0.012
     - 107.98
   * - 37
     - setup repaired to 0.3 ns on the global routes, ECO hold margin 0.06 ns
     - +0.906
     - +0.069
     - +0.028
     - 108.03
   * - 38
     - run 37 with hold repaired to 0.08 ns on the global routes
     - +0.760
     - +0.082
     - +0.025
     - 108.05
   * - 39
     - the kit's via resistance, setup repaired to 0.3 ns
     - +0.648
     - +0.061
     - +0.061
     - 107.56
   * - 40
     - the kit's via resistance, setup repaired to 0.6 ns (91d267b)
     - +0.727
     - +0.061
     - +0.061
     - 107.46

The worst hold path of run 36 is a shift-mode crossing from the upstream
FIFO's storage to its output register, whose clock comes through the core
tree 0.24 ns after the storage clock. The flow had it at +0.040 ns. Timed
alone on run 36's DEF, it reads +0.077 ns with the flow's fast parasitics and
+0.012 ns with sign-off's. The platform's wire settings give Via1 to Via4
2 ohms a cut where the kit's technology LEF gives 20, and sign-off extracts
with the LEF's values, so the flow saw every via-heavy clock branch early.
Raising the hold margins (runs 37 and 38) bought nothing at sign-off, since
the flow still timed the wrong paths as safe. With the LEF's values set after
the platform's (34780a6), the same path reads +0.0603 ns from the flow's
parasitics and +0.0613 ns from sign-off's on run 39, and the flow's own
multi-corner report is now 0.03 ns below sign-off on hold. Hold repair then
put in 4,971 hold buffers against 3,683 in release 1.1, for 1.1 mW.

The clock figures of release 1.1 were taken with the platform's via
resistance. Its layout (run 31) extracted again with the kit's values and
timed by ``make check-clocks`` and ``make check-ports`` at the slow corner has
a core_clk insertion delay of 2.593 ns with 0.385 ns of skew, and capture
skews of 0.026 and 0.022 ns with insertion delays of 0.841 and 0.835 ns. Run
42 has 2.604 and 0.322 ns, and 0.021 and 0.010 ns with 0.825 and 0.809 ns.

Setup is bound by the rule compare in every run, not by the SRAM reads of
release 1.1. The worst path of run 40 runs from ``u_classifier.u_lower.vector[15]``
to ``hits[3]``:

.. code-block:: text

   0.5375    2.8939 ^ u_classifier.u_lower.vector[15]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   0.3076    3.2016 ^ rebuffer265/X (sg13g2_buf_2)
   ...       six more buf_2, buf_4 and inv_4 in a chain
   1.0936    6.0505 v _35183_/Y (sg13g2_nand4_1)
   1.4241    7.4746 ^ _35184_/Y (sg13g2_nor4_1)
   0.5937    8.4754 v rebuffer8130/X (sg13g2_buf_2)
                                        0.7271   slack (MET)

Each vector bit reaches the 36 rules of its half through a chain of buffers
(2.0 ns) that placement repair strings along the rule store, and the AND tree
of one rule spans up to 270 um, with a ``nand4_1`` (the kit has no stronger
``nand4``) driving 67 fF. Repairing setup to 0.6 ns on the global routes in
place of 0.3 ns gave the compare 0.08 ns more (run 40). Buffering every wire
over 300 um in placement and routing repair (run 41) took the flow to
-0.338 ns, with the scan enable and reset budgets at -0.769 ns, and was
stopped before sign-off. The 0.17 ns short of release 1.1 is listed as open.

The static drop rose from 0.058% (0.70 mV) in run 32 to 0.069% (0.82 mV) in
run 40, against the 2% limit. Its worst point in both runs is VSS on the
north row at x 2405 um, among the host input buffers, where the cells within
40 um draw 0.46 mW in both runs. Why the node drops 0.16 mV more at the same
local power was not found.

Release figures
---------------

Run 42 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
91d267b. It rebuilt run 40's final DEF byte for byte and gave
``SIGNOFF PASS ste: 29 passed``, with the same power, drop and slack as run
40. Coverage is 100% of lines and branches, and the mutant scores are 96.7%
and 95.0% with release 1.1's two survivors. The project's own checks,
``check-views`` and every simulation passed on the same layout:

.. code-block:: text

   figures: ... synth_cells=43410 ... cell_area_um2=1.83e+06 ... power_mw=107.46 period_ns=8 setup_slack_ns=0.7271 hold_slack_ns=0.060594 ...
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off and the project's checks passed

Run 43 is ``make release`` from a clean checkout of ad6a152, the commit that
carries run 42's figures in ``runs/signoff.csv``, beside the locked limits. It
rebuilt the same final DEF and gave the same figures:

.. code-block:: text

   SIGNOFF PASS ste: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off and the project's checks passed

``make ci`` from a fresh clone of 277d682, through ``.ci/run`` with an empty
home, ended ``ci: 10 passed, 0 failed`` in 1156 s, against 691 s for release
1.1. The second extra bench runs in the mutant check and the probes run as
two steps of their own.

.. list-table:: Sign-off figures, mW unless stated
   :header-rows: 1

   * - figure
     - release 1.1, whole run (run 30)
     - release 1.1, window (run 32)
     - release 1.2, window (run 42)
   * - total
     - 126.9
     - 174.3
     - 107.5
   * - sequential
     - 52.5
     - 58.1
     - 42.2
   * - clock
     - 18.2
     - 18.9
     - 18.0
   * - macro (SRAMs)
     - 41.8
     - 80.5
     - 34.4
   * - combinational
     - 14.4
     - 16.8
     - 12.9
   * - internal
     - 104.9
     - 149.6
     - 86.5
   * - switching
     - 22.0
     - 24.6
     - 20.9
   * - leakage
     - 0.03
     - 0.03
     - 0.03
   * - static drop, % of 1.2 V
     - 0.058
     - 0.058
     - 0.069

Kit's extra DRC rules
---------------------

A release of this size leaves the kit's extra rules out of sign-off. They
were run once with the kit's own deck (``run_drc.py --mp=4 --no_density``,
every rule set) on the GDS of the release 1.2 layout, merged from the final
DEF that runs 40, 42 and 43 built. The run shared the machine with runs 42
and 43:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 8591.15 seconds
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Total DRC Run time: 8599.01 seconds (including execution, analysis, and reporting)

Judged and not taken
--------------------

The goal of 15% was met by the two changes above, so the other causes in the
record were judged from its tables and left for a later release.

- Clock gates on the latency fields of the profile keys and update units
  (about 430 flops at 0.08 to 0.13 load share, 2.2 mW) and on the tracker's
  entry valid flags (2.2 mW). Each would need a tap in the core tree and its
  test enable, for about 2% of the new total.
- The core_clk tree (16.9 mW in run 32, 16.0 mW in run 40) feeds flops that toggle. Its padding
  and trunk buffers are a small part of it, and the leaves follow the flops.
- Hold buffers take 0.9 to 1.2 mW, under 1% of the total.
- SRAM 2 (the low bytes) is written for records without a payload, 32% of its
  writes. Skipping them needs a third half with its own forwarding, for about
  3 mW.
- Inferred clock gates were not used. Every gate in the design is an
  instantiated ``ste_clock_gate`` with scan_en on ``SCE``.
