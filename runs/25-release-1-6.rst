Release 1.6
===========

Release 1.6 changes the floorplan and the flow at the causes that
``runs/21-path-groups.rst``, ``runs/22-added-cells.rst`` and
``runs/23-delay-cells.rst`` found on release 1.5's layout. The RTL changes only
in the revision wrapper's value (0x03). The record run, the fill timing and
the records below are all on one layout, whose final DEF begins ``ed35be66``:
the record run's clean build and the working tree's build of the same flow
gave it byte for byte.

Flow runs before the record
---------------------------

Seven flow runs of the working tree judged the changes at placement and at
the repair stage. Two ideas were taken back:

* Dropping the placer's trial buffers (``-keep_resize_below_overflow 0``)
  left more cells, not fewer, after the repair that follows placement. The
  south band reached 65.5%, the center 67.2% and one SRAM channel 68.9%.
* Buffering the long nets of drive-1 gates at placement put profile 2's
  first SRAM channel at 65.3%. Placement now only sizes, and the buffers go
  in from the clock-tree stage on.

Three faults were found and fixed in the flow before the record:

* Moving hold cells beside their loads took the delay that the long wire had
  given, and hold ended at -0.030 ns at the fast corner in the flow. A second
  round of hold repair now follows each move.
* Placement's setup repair also pads hold, which with the delay cells barred
  took 145 ``sg13g2_buf_2`` cells, 55 of them in one SRAM channel. They are
  taken out before the trees.
* Hold repair turned a slew repair buffer on 1,103 um into a delay cell, and
  legalizing set some hold cells far from their loads. A buffer now stands
  beside every delay cell whose loads lie beyond three quarters of its limit.

With all changes the flow's final timing, with the fill grounded in the
flow's own extraction, was +0.721 ns setup and +0.070 ns hold, against
+0.466 and +0.077 ns for release 1.5.

Record run
----------

Run 71 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 36e5920, at 8 threads:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 726 s
   PASS  ir           2 of 2 items passed, 2454 s
   PASS  lvs          11 of 11 items passed, 2779 s
   PASS  drc          3 of 3 items passed, 2842 s
   figures: ... power_mw=131.01 period_ns=8 setup_slack_ns=0.91104 hold_slack_ns=0.074462 ...
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's extraction leaves fill out, so these are the figures of the layout
without fill. ``runs/signoff.csv`` holds them. The static drop is 0.0455% on
VDD and 0.0463% on VSS, against 0.086% for release 1.5, at a clock buffer of
profile 0's tap and a FIFO tap in the south band.

Timing and power with the fill counted
--------------------------------------

Run 72 is ``make fill-timing`` on the same layout, with run 71 as the base:

.. code-block:: text

   figures: power_mw=132.29 period_ns=8 setup_slack_ns=0.87396 hold_slack_ns=0.091747

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, with fill (run 64)
     - release 1.6, without fill (run 71)
     - release 1.6, with fill (run 72)
   * - setup, func, slow
     - +0.643 ns
     - +0.911 ns
     - +0.874 ns
   * - setup, shift, slow
     - +26.032 ns
     - +25.961 ns
     - +25.875 ns
   * - hold, func, slow
     - +0.248 ns
     - +0.211 ns
     - +0.284 ns
   * - hold, fast, func and shift
     - +0.086 ns
     - +0.074 ns
     - +0.092 ns
   * - core_clk skew and insertion, slow
     - 0.379 and 2.634 ns
     - 0.515 and 2.797 ns (flow)
     - 0.514 and 2.798 ns
   * - capture insertion, dn and up, slow
     - 0.874 and 0.863 ns
     - 0.882 and 0.856 ns (flow)
     - 0.880 and 0.850 ns
   * - power, typical, traffic stretch
     - 127.96 mW
     - 131.01 mW
     - 132.29 mW

The aim was setup with the fill above release 1.5's +0.643 ns and as near
release 1.4's +0.903 ns as the group that then sets it allows. It is
+0.874 ns. The group that sets it is "other register paths": the downstream
FIFO's read select from ``read_pointer[0]`` to ``output_record[20]``. Its
limit is a read pointer that also feeds short hold paths. Hold repair put a
``sg13g2_dlygate4sd3_1`` (0.695 ns) on the pointer's net and two cells
(0.46 ns) at the end of the path, and the select's fanout tree of
``sg13g2_buf_2`` cells drives up to 245 fF over 1,084 um. Without the fill an
SRAM read sets setup (+0.911 ns), whose one stage is the macro's 6.91 ns
clock-to-output against a clock lead of 0.35 ns.

The core_clk skew rose by 0.14 ns. The earliest and the latest register are
both rule value registers behind wide gated trees, whose leaves are now
``sg13g2_buf_8``. The skew keeps 0.086 ns to its target.

Path groups and stages (run 73)
-------------------------------

Run 73 is ``flow/paths.tcl`` on the same layout, with run 71's parasitics
(``make timing-paths``) and with run 72's on the grounded copy, run as the
target runs it. Setup is at the slow corner and hold at the fast corner, in
ns, with the fill counted:

.. list-table::
   :header-rows: 1

   * - group
     - setup, 1.5
     - setup, 1.6
     - worst setup endpoint, 1.6
     - hold, 1.6
     - what limits the setup path
   * - host inputs
     - 1.544
     - 1.485
     - ``u_command.out_valid``
     - 0.188
     - the port budget: ``host_out_ready`` arrives at 6.10 ns, then an
       ``sg13g2_buf_8`` drives 255 fF over 1,159 um to the band
   * - host outputs
     - 0.643
     - 1.450
     - ``host_out_data[39]``
     - 0.842
     - the 0.8 ns output padding: four delay cells beside the register,
       2.34 ns, each on a wire of 44 um at most
   * - capture ports
     - 3.050
     - 3.114
     - ``u_dn_capture.beat_data[9]``
     - 1.180
     - the port budget (3.6 ns) and two hold cells (1.29 ns)
   * - rule compare
     - 0.946
     - 0.940
     - ``u_classifier.u_upper.hits[27]``
     - 0.175
     - the field vector's fanout tree (11 buffers, 3.08 ns) and a
       ``nor4_2`` on 92 fF (1.16 ns)
   * - SRAM read
     - 0.976
     - 0.939
     - ``u_update2.memory_word[85]``
     - 1.890
     - the macro's clock-to-output of 6.91 ns
   * - SRAM write
     - 2.750
     - 2.785
     - ``u_update0.u_sram1`` ``B_DIN[31]``
     - 0.099
     - the walk's enable tree of 15 buffer and inverter stages, and the SRAM
       clock's lead of 0.85 ns
   * - add and forward
     - 1.197
     - 1.241
     - ``u_update1.result_word[16]``
     - 0.236
     - logic depth, 29 stages, the largest an ``inv_2`` on 97 fF (0.31 ns)
   * - other register paths
     - 0.982
     - 0.874
     - ``u_dn_fifo.output_record[20]``
     - 0.092
     - the read pointer's hold cells and the select's ``buf_2`` fanout tree
   * - shift
     - 26.032
     - 25.870
     - ``scan_out[10]``
     - 0.092
     - the chain tail: two ``inv_2`` stages on 202 and 165 fF over 1.8 mm to
       the port, and the port's 1.0 ns hold padding, against 25 ns of slack

The worst hold path with the fill is a scan hop into a rule register's scan
input, ``u_classifier.u_lower.g_rule[16].zeros[26]``, at +0.092 ns, against
the later clock of the wide gated trees. Without the fill it is an SRAM write
data pin, ``u_update1.u_sram3`` ``B_DIN[18]``, at +0.074 ns, which the SRAM
input step delays at the pin, limited by the macro's hold time against the
SRAM clock lead. The host output path now reads:

.. code-block:: text

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_command.out_data[39]$_DFFE_PP0P_ | sg13g2_sdfrbpq_1 | 20.7 | 17.2 | 0.133 | 0.409 | 2 | 85 | 86 |
   | 2 | hold24369 | sg13g2_dlygate4sd3_1 | 1.9 | 0.4 | 0.054 | 0.671 | 1 | 4 | 3 |
   | 3 | hold24370 | sg13g2_dlygate4sd3_1 | 10.9 | 9.5 | 0.097 | 0.676 | 1 | 45 | 44 |
   | 4 | hold24371 | sg13g2_dlygate4sd3_1 | 12.7 | 8.6 | 0.107 | 0.712 | 2 | 28 | 36 |
   | 5 | hold27840 | sg13g2_dlygate4sd1_1 | 3.7 | 1.3 | 0.034 | 0.283 | 1 | 8 | 7 |
   | 6 | output10704 | sg13g2_buf_2 | 31.1 | 21.1 | 0.097 | 0.170 | 1 | 108 | 109 |

The rule compare's worst path no longer has a ``nand4_1`` on a long wire. Its
largest stage is a ``nor4_2`` on 92 fF over 375 um, which the kit has in
drive 2, so ``size_long_drivers`` sized it, and the field vector's fanout tree
takes 3.08 ns before it.

Cells that the flow adds (run 73)
---------------------------------

``make cell-classes`` on the same layout, against release 1.5 (run 69):

.. list-table::
   :header-rows: 1

   * - class at 7_final
     - release 1.5, um2
     - release 1.6, um2
   * - scan swap
     - 283,380
     - 283,380
   * - clock trees (wide gated groups)
     - 186,357 (154,269)
     - 130,492 (90,658)
   * - reset and scan_en trees
     - 57,112
     - 57,400
   * - fanout, slew and capacitance repair
     - 3,090
     - 7,379
   * - setup repair
     - 76,564
     - 82,713
   * - hold repair
     - 65,549
     - 86,946
   * - port buffers, ties, pin diodes, spares
     - 25,944
     - 25,944
   * - synthesis buffers taken out
     - -25,518
     - -25,529
   * - added since synthesis
     - 672,478
     - 648,726
   * - logic cells
     - 66,491, 1.866 mm2
     - 68,828, 1.841 mm2

The largest class that a flow setting caused was the wide gated trees'
``sg13g2_buf_16`` leaves. With ``sg13g2_buf_8`` leaves they take 63,611 um2
less. Hold repair rose by 21,397 um2, because a hold cell beside its load no
longer gains delay from the wire, and the long drive-1 nets' buffers add
3,981 um2. At placement (``make check-regions``) the south band is at 64.7%
(64.8% in release 1.5), the center at 64.5% (63.4%) with the host output
fence, and the highest SRAM channel at 64.4%.

Release run (run 74)
--------------------

``make release`` from a clean checkout of commit 55a1dfa, which carries run
71's figures in ``runs/signoff.csv``, at 8 threads:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  lvs          11 of 11 items passed, 2511 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ste: 30 passed; not applicable: frozen, rebuilt, levels, faults

It rebuilt the final DEF (``ed35be66``) and the GDS (``c6e3ca28``) of run 71
byte for byte, and every own check, ``check-views`` and simulation passed.

CI (run 76)
-----------

``make ci`` from a fresh clone of commit 032ddad, through ``.ci/run`` with an
empty home and all 15 cores, ended ``ci: 26 passed, 0 failed`` in 1849 s. The
flow took 334 s at 5 threads, the function sign-off 1236 s, and the longest
chain was again the flow and ``check-workload-same-bad`` (1510 s). A release
run and the trial sign-off ran beside it. CI runs ``make checks``, and with
it ``check-delay-cells``, but not the new bad cases
(``check-delay-cells-bad``, ``cell-classes-bad``), which passed once by hand
on the release layout.

Not run or not checked
----------------------

* Setup repair's margins were left as they were, so no group's slack was
  traded for cells.
* Only the 0.42 um fill spacing was timed.
* The first ``make fill-timing`` of the working tree's build failed its
  comparison, because its base was a sign-off run without the power check.
  Run 72 used run 71 as its base.
* The typical corner was not timed by group.
