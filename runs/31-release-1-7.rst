Release 1.7
===========

Release 1.7 rebuilds the wide gated clock trees with a bounded span at every
level and repairs hold with delay cells at the ends' own pins
(``30-clock-balance.rst``). Its RTL differs from release 1.6 only in the
revision, 0x04. This record holds its record run, its timing with the fill
counted, the clock level table, the hold cell classes and the critical-path
record of its layout, and its release and CI runs.

Record run
----------

Run 87 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 6e1a5a3, at 8 threads, in 71 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 431 s
   PASS  coverage     3 of 3 items passed, 2377 s
   figures: ... power_mw=126.12 period_ns=8 setup_slack_ns=0.91466 hold_slack_ns=0.033379 ...
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: sign-off and the project's checks passed

It rebuilt the final DEF ``4aff6984`` of the working tree's last flow run.
Without the fill, setup is set by an SRAM read of update unit 2 (+0.915 ns)
and hold by a capture unit's count into its synchronizer in shift at the fast
corner (+0.033 ns). The static drop is 0.082% on VDD (0.99 mV) and 0.05% on
VSS, against 0.046% in release 1.6. Power is 126.1 mW, of which the clock
trees take 18.5 mW against 22.2 mW.

While the run's last simulations ran, a ``make fill-timing`` started by
mistake in the same folder with another thread count, which the stage stamps
hash, and rebuilt the floorplan, power grid and placement stages before it was
stopped ahead of the tree stage. Their DEFs came out equal to the run's own
(``4_place.def`` ``61c3b8ed``), and the checks that read them had already
passed. The fill timing below was run on the working tree's copy of the same
layout.

Timing and power with the fill counted
--------------------------------------

Run 89 is ``make fill-timing`` on the same layout, with run 87 as the base:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6, with fill (run 72)
     - release 1.7, without fill (run 87)
     - release 1.7, with fill (run 89)
   * - setup, func, slow
     - +0.874 ns
     - +0.915 ns
     - +0.853 ns
   * - setup, shift, slow
     - +25.875 ns
     - +26.141 ns
     - +26.081 ns
   * - hold, func, slow
     - +0.284 ns
     - +0.200 ns
     - +0.224 ns
   * - hold, fast, func and shift
     - +0.092 ns
     - +0.033 ns
     - +0.088 ns
   * - core_clk skew and insertion, slow
     - 0.514 and 2.798 ns
     - 0.324 and 2.642 ns (flow)
     - 0.318 and 2.637 ns
   * - power, typical, traffic stretch
     - 132.29 mW
     - 126.12 mW
     - 127.37 mW

Setup with the fill missed the aim of release 1.6's +0.874 ns by 0.021 ns.
The path that sets it is the upper rule compare from ``vector[47]`` to
``hits[3]``, whose fanout tree of seven ``sg13g2_buf_2`` stages comes to a
``buf_2`` driving 746 um of wire (166 fF, 0.53 ns of slew) and a ``buf_4``
driving 988 um (218 fF) before a ``nor4_1`` at 0.88 ns of slew. The same group
had +0.940 ns in release 1.6, and +0.950 ns on the early layout of run 84, so
the figure moves with where repair left that tree. The downstream FIFO's read
select, which set release 1.6's figure, now keeps +1.022 ns, and its worst path
carries no hold cell.

Path groups (run 91)
--------------------

Run 91 is ``flow/paths.tcl`` run as ``make timing-paths`` runs it, on the
grounded copy with run 89's parasitics. Setup is at the slow corner and hold
at the fast corner, in ns:

.. list-table::
   :header-rows: 1

   * - group
     - setup, 1.6
     - setup, 1.7
     - worst setup endpoint, 1.7
     - hold, 1.7
   * - host inputs
     - 1.485
     - 1.300
     - ``u_command.out_data[8]``
     - 0.138
   * - host outputs
     - 1.450
     - 1.445
     - ``host_in_ready``
     - 0.842
   * - capture ports
     - 3.114
     - 3.440
     - ``u_dn_capture.beat_data[12]``
     - 1.144
   * - rule compare
     - 0.940
     - 0.853
     - ``u_classifier.u_upper.hits[3]``
     - 0.175
   * - SRAM read
     - 0.939
     - 0.954
     - ``u_update2.memory_word[77]``
     -
   * - SRAM write
     - 2.785
     - 3.142
     - ``u_tracker.u_sram_id`` ``B_MEN``
     -
   * - add and forward
     - 1.241
     - 1.276
     - ``u_update1.result_word[62]``
     - 0.251
   * - other register paths
     - 0.874
     - 1.022
     - ``u_dn_fifo.output_record[121]``
     - 0.090

The worst hold path with the fill is an SRAM write input,
``u_update0.result_word[120]`` to ``u_sram3`` ``B_DIN[24]``, at +0.088 ns,
with the macro clocked 0.147 ns ahead of its register by design.

Clock levels (run 91)
---------------------

``make clock-levels`` on the same layout with run 87's parasitics, without
fill, against run 80 on release 1.6 (median and worst over the 95 wide groups,
slow corner):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - level 1, worst span
     - 2,556 um
     - 1,281 um
   * - leaf inputs, spread inside a group
     - 0.045 and 0.210 ns
     - 0.070 and 0.146 ns
   * - registers, spread inside a group
     - 0.080 and 0.300 ns
     - 0.107 and 0.184 ns
   * - core_clk registers, earliest and latest
     - 2.254 and 2.737 ns
     - 2.275 and 2.594 ns
   * - worst hold hop inside one group, fast, the trees' own skew
     - 0.058 ns
     - 0.048 ns

The leaves come later and closer together at the worst, and the median
spread rose, since each leaf now stands at the middle of its pins' box and the
padding brings only what is 0.1 ns early or more towards the mean. The taps'
means at slow, without fill:

.. list-table::
   :header-rows: 1

   * - tap
     - release 1.6
     - release 1.7
   * - center gates
     - 2.514
     - 2.462
   * - center registers
     - 2.481
     - 2.383
   * - host output registers
     - 2.284
     - 2.345
   * - downstream FIFO gates
     - 2.451
     - 2.377
   * - downstream FIFO registers
     - 2.429
     - 2.358
   * - tracker gates
     - 2.370
     - 2.395
   * - tracker registers
     - 2.420
     - 2.352
   * - upstream FIFO gates
     - 2.420
     - 2.337
   * - upstream FIFO registers
     - 2.498
     - 2.392
   * - update 0 registers
     - 2.403
     - 2.323
   * - update 1 gates
     - 2.488
     - 2.458
   * - update 1 registers
     - 2.489
     - 2.403
   * - update 2 gates
     - 2.522
     - 2.371
   * - update 2 registers
     - 2.448
     - 2.359

Two taps rose above their release 1.6 figure, against the plan's bar: the
host output registers by 0.061 ns and the tracker gates by 0.025 ns. The host
output tap was the earliest of release 1.6, 0.23 ns ahead of the latest tap,
because the placement estimate reads the wide trees' long wires short, and
the third balancing round brings it towards the rest. The FIFO read taps, for
which the bar was set, came 0.07 to 0.11 ns earlier.

Hold cells (run 91)
-------------------

``make hold-classes`` on the same layout with run 87's parasitics, against
run 81 on release 1.6:

.. list-table::
   :header-rows: 1

   * - class
     - release 1.6, cells and um2
     - release 1.7, cells and um2
   * - scan hop inside one gated group
     - 14, 154
     - 0, 0
   * - scan hop between groups or taps
     - 4,465, 52,908
     - 2,708, 32,607
   * - SRAM inputs
     - 279, 3,945
     - 364, 5,186
   * - capture ports
     - 197, 3,208
     - 177, 2,466
   * - scan ports
     - 74, 1,012
     - 82, 1,107
   * - host inputs
     - 140, 1,722
     - 72, 914
   * - host outputs
     - 263, 4,003
     - 216, 3,397
   * - shift crossing from FIFO storage
     - 340, 4,560
     - 108, 1,568
   * - other register paths
     - 1,311, 15,700
     - 578, 7,161
   * - all
     - 7,083, 87,211
     - 4,305, 54,405

The constraints' host output padding and scan output minimum delay account
for 284 cells. By step, the tree stage's repair at 0.05 ns placed 2,021 cells,
of which 961 stand on paths that need delay on the final layout, the SRAM
inputs 343, the global routes at 0.02 ns 1,552 (146 needed) and the repair
stage at its pins 389 (367 needed). Where a path still needs delay, the skew
of its ends covers its whole deficit.

Release run
-----------

Run 88 was ``make release`` from a clean checkout of commit 9a70294, which
carries run 87's figures: ``SIGNOFF PASS ste: 30 passed`` with the lock (2 of
2) and the record (19 of 19) compared, the same final DEF (``4aff6984``) and
GDS (``eb44125a``) as run 87, and every own check, ``check-views`` and
simulation passing.

CI
--

Run 90 was ``make ci`` from a fresh clone of commit abd2d07, through
``.ci/run`` with an empty home, with nothing else running for most of it:

.. code-block:: text

   ci: same-benches             benches       09:55:53  10:03:40      467   1379  passed
   ci: ci-flow                  flow          09:55:53  10:00:33      279    829  passed
   ci: check-density-bad        fill          10:03:33  10:09:31      358    658  passed
   ci: ci-function              function      09:55:53  10:13:11     1038   3681  passed
   ci: 09:55:53 to 10:13:11, 1038 s
   ci: 31 passed, 0 failed

Every step of run 79 ran, and ``same-benches`` is the one new step. The
workload comparison and its bad cases took 153 and 169 s against 677 and
1769 s in run 79, since they share the kept bench builds, so the function
sign-off (1038 s) now sets the longest chain, and the run took 1042 s against
2068 s.

Not run
-------

The kit's density deck and extra DRC rules were not run on the release 1.7
GDS. No other fill spacing than 0.42 um was timed.
