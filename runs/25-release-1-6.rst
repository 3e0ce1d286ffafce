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

Every stage of the worst paths (run 73)
---------------------------------------

``flow/paths.tcl`` wrote these stage tables on the grounded copy with run 72's
parasitics: each group's worst setup path and the worst hold path in func,
and the worst shift setup path, at the slow corner for setup and the fast
corner for hold. Loads are pin and wire capacitance in fF, slews are at each
stage's output, spans run to the next pin of the path, and net lengths are
routed.

.. code-block:: text

   ### host inputs, worst setup

   1.485 ns from host_out_ready to u_command.out_valid$_DFFE_PP0P_/D, arrival 7.951, required 9.436, skew -

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | host_out_ready | input port | 20.0 | 16.4 | 0.046 | 6.103 | 2 | 76 | 81 |
   | 2 | input10586 | sg13g2_buf_2 | 13.7 | 6.4 | 0.053 | 0.139 | 2 | 26 | 31 |
   | 3 | remap23278 | sg13g2_inv_2 | 21.9 | 16.5 | 0.082 | 0.089 | 1 | 92 | 91 |
   | 4 | remap23279 | sg13g2_nand2_2 | 12.6 | 2.3 | 0.101 | 0.112 | 1 | 14 | 13 |
   | 5 | remap21815 | sg13g2_inv_4 | 55.6 | 15.5 | 0.108 | 0.123 | 8 | 20 | 74 |
   | 6 | rebuffer11814 | sg13g2_inv_8 | 154.5 | 118.3 | 0.137 | 0.124 | 6 | 525 | 562 |
   | 7 | rebuffer3608 | sg13g2_inv_8 | 186.4 | 157.2 | 0.194 | 0.168 | 3 | 647 | 787 |
   | 8 | remap23310 | sg13g2_nand2b_1 | 5.7 | 0.2 | 0.066 | 0.195 | 1 | 1 | 2 |
   | 9 | remap23311 | sg13g2_inv_2 | 10.5 | 0.2 | 0.042 | 0.062 | 1 | 2 | 1 |
   | 10 | remap21917 | sg13g2_inv_4 | 53.7 | 26.6 | 0.095 | 0.094 | 6 | 44 | 125 |
   | 11 | rebuffer5330 | sg13g2_buf_8 | 255.1 | 249.8 | 0.195 | 0.209 | 1 | 1124 | 1159 |
   | 12 | _45779_ | sg13g2_nand2_2 | 23.2 | 20.7 | 0.180 | 0.243 | 1 | 95 | 95 |

   ### host outputs, worst setup

   1.450 ns from u_command.out_data[39]$_DFFE_PP0P_/Q to host_out_data[39], arrival 5.212, required 6.663, skew 0.218

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_command.out_data[39]$_DFFE_PP0P_ | sg13g2_sdfrbpq_1 | 20.7 | 17.2 | 0.133 | 0.409 | 2 | 85 | 86 |
   | 2 | hold24369 | sg13g2_dlygate4sd3_1 | 1.9 | 0.4 | 0.054 | 0.671 | 1 | 4 | 3 |
   | 3 | hold24370 | sg13g2_dlygate4sd3_1 | 10.9 | 9.5 | 0.097 | 0.676 | 1 | 45 | 44 |
   | 4 | hold24371 | sg13g2_dlygate4sd3_1 | 12.7 | 8.6 | 0.107 | 0.712 | 2 | 28 | 36 |
   | 5 | hold27840 | sg13g2_dlygate4sd1_1 | 3.7 | 1.3 | 0.034 | 0.283 | 1 | 8 | 7 |
   | 6 | output10704 | sg13g2_buf_2 | 31.1 | 21.1 | 0.097 | 0.170 | 1 | 108 | 109 |

   ### capture ports, worst setup

   3.114 ns from dn_data[9] to u_dn_capture.beat_data[9]$_DFF_PP0_/D, arrival 5.076, required 8.191, skew -

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | dn_data[9] | input port | 16.8 | 13.2 | 0.043 | 3.600 | 2 | 69 | 70 |
   | 2 | input10518 | sg13g2_buf_2 | 24.7 | 23.3 | 0.081 | 0.161 | 1 | 130 | 131 |
   | 3 | hold26560 | sg13g2_dlygate4sd3_1 | 3.8 | 2.4 | 0.063 | 0.651 | 1 | 16 | 15 |
   | 4 | hold26561 | sg13g2_dlygate4sd3_1 | 3.9 | 1.4 | 0.063 | 0.641 | 1 | 9 | 8 |

   ### rule compare, worst setup

   0.940 ns from u_classifier.u_upper.vector[48]$_DFF_PP0_/Q to u_classifier.u_upper.hits[27]$_DFF_PP0_/D, arrival 8.895, required 9.835, skew -0.257

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_classifier.u_upper.vector[48]$_DFF_PP0_ | sg13g2_sdfrbpq_1 | 3.8 | 0.2 | 0.058 | 0.315 | 1 | 2 | 1 |
   | 2 | rebuffer1710 | sg13g2_buf_4 | 106.8 | 95.7 | 0.183 | 0.266 | 4 | 421 | 430 |
   | 3 | rebuffer1723 | sg13g2_buf_2 | 61.3 | 44.2 | 0.204 | 0.319 | 6 | 196 | 217 |
   | 4 | rebuffer1722 | sg13g2_buf_2 | 50.5 | 33.4 | 0.171 | 0.303 | 6 | 175 | 179 |
   | 5 | rebuffer1721 | sg13g2_buf_2 | 41.4 | 24.3 | 0.145 | 0.269 | 6 | 109 | 119 |
   | 6 | rebuffer1720 | sg13g2_buf_2 | 46.9 | 26.9 | 0.159 | 0.269 | 7 | 111 | 135 |
   | 7 | rebuffer1719 | sg13g2_buf_2 | 65.9 | 47.7 | 0.218 | 0.317 | 6 | 226 | 232 |
   | 8 | rebuffer1718 | sg13g2_buf_4 | 171.0 | 149.2 | 0.283 | 0.395 | 6 | 664 | 681 |
   | 9 | rebuffer1716 | sg13g2_inv_2 | 10.5 | 2.5 | 0.082 | 0.122 | 3 | 2 | 10 |
   | 10 | rebuffer1715 | sg13g2_buf_2 | 39.2 | 22.3 | 0.119 | 0.214 | 6 | 21 | 99 |
   | 11 | rebuffer1714 | sg13g2_buf_2 | 76.3 | 60.0 | 0.208 | 0.304 | 6 | 224 | 271 |
   | 12 | rebuffer1713 | sg13g2_buf_2 | 51.6 | 35.3 | 0.146 | 0.298 | 6 | 139 | 188 |
   | 13 | _41328_ | sg13g2_a22oi_1 | 6.3 | 3.4 | 0.141 | 0.182 | 1 | 17 | 16 |
   | 14 | _41329_ | sg13g2_nand4_1 | 14.1 | 8.8 | 0.312 | 0.370 | 1 | 50 | 49 |
   | 15 | _41341_ | sg13g2_nor4_2 | 92.3 | 89.6 | 1.254 | 1.161 | 1 | 374 | 375 |
   | 16 | _41343_ | sg13g2_nand4_1 | 5.6 | 3.2 | 0.332 | 0.434 | 1 | 16 | 16 |
   | 17 | rebuffer5380 | sg13g2_buf_2 | 84.8 | 82.0 | 0.230 | 0.405 | 1 | 359 | 367 |
   | 18 | _41344_ | sg13g2_nor3_1 | 3.2 | 0.6 | 0.136 | 0.228 | 1 | 5 | 4 |

   ### SRAM read, worst setup

   0.939 ns from u_update2.u_sram2.u_macro/A_DOUT[21] to u_update2.memory_word[85]$_DFF_PP0_/D, arrival 8.750, required 9.689, skew 0.349

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_update2.u_sram2.u_macro | RM_IHPSG13_2P_512x32_c2_bm_bist | 4.6 | 2.0 | 0.067 | 6.911 | 1 | 10 | 10 |

   ### SRAM write, worst setup

   2.785 ns from u_update0.walk_busy$_DFF_PP1_/Q to u_update0.u_sram1.u_macro/B_DIN[31], arrival 7.506, required 10.290, skew -0.851

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_update0.walk_busy$_DFF_PP1_ | sg13g2_sdfrbpq_1 | 28.1 | 5.5 | 0.194 | 0.475 | 6 | 12 | 31 |
   | 2 | _25341_ | sg13g2_inv_2 | 34.1 | 9.8 | 0.135 | 0.177 | 8 | 26 | 60 |
   | 3 | _25366_ | sg13g2_or2_2 | 20.1 | 10.5 | 0.091 | 0.292 | 4 | 39 | 50 |
   | 4 | rebuffer4181 | sg13g2_buf_2 | 37.5 | 23.9 | 0.115 | 0.215 | 6 | 102 | 120 |
   | 5 | rebuffer9072 | sg13g2_buf_2 | 25.9 | 8.4 | 0.084 | 0.202 | 5 | 42 | 46 |
   | 6 | fanout15738 | sg13g2_buf_2 | 26.4 | 11.3 | 0.085 | 0.188 | 4 | 50 | 52 |
   | 7 | rebuffer9071 | sg13g2_buf_2 | 91.8 | 75.9 | 0.247 | 0.312 | 6 | 482 | 528 |
   | 8 | rebuffer4188 | sg13g2_buf_2 | 55.0 | 34.3 | 0.154 | 0.322 | 6 | 91 | 180 |
   | 9 | rebuffer4186 | sg13g2_buf_2 | 32.6 | 14.3 | 0.102 | 0.237 | 6 | 77 | 85 |
   | 10 | rebuffer4200 | sg13g2_buf_2 | 38.1 | 14.5 | 0.116 | 0.224 | 6 | 36 | 93 |
   | 11 | rebuffer12199 | sg13g2_inv_2 | 43.4 | 25.8 | 0.160 | 0.177 | 6 | 121 | 136 |
   | 12 | rebuffer4185 | sg13g2_buf_2 | 43.0 | 28.1 | 0.150 | 0.267 | 6 | 166 | 171 |
   | 13 | rebuffer4195 | sg13g2_buf_2 | 39.9 | 15.9 | 0.141 | 0.257 | 6 | 92 | 97 |
   | 14 | rebuffer4191 | sg13g2_buf_2 | 45.2 | 12.4 | 0.156 | 0.264 | 7 | 63 | 72 |
   | 15 | rebuffer4187 | sg13g2_inv_2 | 34.2 | 17.4 | 0.124 | 0.163 | 6 | 47 | 97 |
   | 16 | rebuffer4192 | sg13g2_buf_2 | 31.8 | 16.0 | 0.100 | 0.220 | 6 | 78 | 91 |
   | 17 | rebuffer4194 | sg13g2_buf_2 | 29.4 | 11.1 | 0.093 | 0.204 | 6 | 61 | 67 |
   | 18 | rebuffer14392 | sg13g2_buf_2 | 31.9 | 10.9 | 0.100 | 0.206 | 6 | 47 | 61 |
   | 19 | _25567_ | sg13g2_nor2b_1 | 12.8 | 7.7 | 0.193 | 0.204 | 2 | 36 | 40 |
   | 20 | rebuffer4651 | sg13g2_buf_2 | 1.9 | 0.5 | 0.034 | 0.178 | 1 | 3 | 3 |
   | 21 | sram_hold23951 | sg13g2_dlygate4sd1_1 | 5.7 | 1.1 | 0.053 | 0.221 | 1 | 6 | 6 |

   ### add and forward, worst setup

   1.241 ns from u_update1.select_latency_result$_DFF_PP0_/Q to u_update1.result_word[16]$_DFF_PP0_/D, arrival 8.670, required 9.911, skew -0.227

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_update1.select_latency_result$_DFF_PP0_ | sg13g2_sdfrbpq_2 | 44.5 | 24.9 | 0.184 | 0.500 | 6 | 14 | 104 |
   | 2 | rebuffer3181 | sg13g2_buf_2 | 45.1 | 28.9 | 0.158 | 0.282 | 6 | 57 | 127 |
   | 3 | rebuffer3178 | sg13g2_buf_2 | 14.0 | 5.7 | 0.065 | 0.195 | 3 | 2 | 35 |
   | 4 | fanout26334 | sg13g2_buf_2 | 53.5 | 36.4 | 0.179 | 0.242 | 6 | 111 | 148 |
   | 5 | _26279_ | sg13g2_a21oi_1 | 2.9 | 0.2 | 0.108 | 0.143 | 1 | 1 | 2 |
   | 6 | remap21851 | sg13g2_nand2_1 | 3.8 | 1.0 | 0.061 | 0.082 | 1 | 5 | 5 |
   | 7 | remap21852 | sg13g2_a21oi_1 | 9.7 | 4.4 | 0.136 | 0.088 | 1 | 27 | 26 |
   | 8 | remap21853 | sg13g2_inv_2 | 97.3 | 88.7 | 0.313 | 0.308 | 3 | 352 | 361 |
   | 9 | _26294_ | sg13g2_nor2_1 | 3.7 | 0.9 | 0.083 | 0.127 | 1 | 4 | 5 |
   | 10 | _26296_ | sg13g2_nor3_1 | 4.3 | 1.6 | 0.145 | 0.188 | 1 | 12 | 11 |
   | 11 | _26297_ | sg13g2_a221oi_1 | 4.4 | 1.7 | 0.166 | 0.104 | 1 | 10 | 10 |
   | 12 | _26298_ | sg13g2_nor3_1 | 3.1 | 0.3 | 0.139 | 0.171 | 1 | 1 | 2 |
   | 13 | _26299_ | sg13g2_a221oi_1 | 6.3 | 3.5 | 0.185 | 0.113 | 1 | 15 | 18 |
   | 14 | _26302_ | sg13g2_nor3_1 | 19.8 | 17.1 | 0.429 | 0.462 | 1 | 58 | 97 |
   | 15 | _26303_ | sg13g2_a221oi_1 | 5.8 | 3.1 | 0.165 | 0.181 | 1 | 11 | 15 |
   | 16 | _26304_ | sg13g2_nor3_1 | 14.0 | 11.2 | 0.327 | 0.336 | 1 | 55 | 56 |
   | 17 | _26305_ | sg13g2_a221oi_1 | 4.1 | 1.3 | 0.162 | 0.149 | 1 | 4 | 6 |
   | 18 | _26308_ | sg13g2_nor3_1 | 20.2 | 17.4 | 0.436 | 0.460 | 1 | 76 | 76 |
   | 19 | _26309_ | sg13g2_a221oi_1 | 4.6 | 1.5 | 0.182 | 0.172 | 1 | 11 | 9 |
   | 20 | _26322_ | sg13g2_o21ai_1 | 5.1 | 2.4 | 0.139 | 0.215 | 1 | 11 | 11 |
   | 21 | _26333_ | sg13g2_a221oi_1 | 3.1 | 0.4 | 0.133 | 0.160 | 1 | 4 | 3 |
   | 22 | _26334_ | sg13g2_nor2_1 | 3.2 | 0.7 | 0.087 | 0.117 | 1 | 3 | 4 |
   | 23 | fanout15811 | sg13g2_buf_2 | 8.8 | 2.3 | 0.047 | 0.149 | 2 | 2 | 13 |
   | 24 | fanout20924 | sg13g2_buf_4 | 52.1 | 27.0 | 0.103 | 0.198 | 7 | 89 | 114 |
   | 25 | rebuffer13883 | sg13g2_inv_2 | 21.7 | 7.8 | 0.077 | 0.105 | 5 | 30 | 43 |
   | 26 | rebuffer16418 | sg13g2_buf_2 | 41.0 | 30.0 | 0.123 | 0.215 | 4 | 109 | 113 |
   | 27 | rebuffer8548 | sg13g2_buf_2 | 35.7 | 12.7 | 0.110 | 0.228 | 8 | 53 | 63 |
   | 28 | _29403_ | sg13g2_a22oi_1 | 16.6 | 13.9 | 0.279 | 0.279 | 1 | 61 | 60 |
   | 29 | _29404_ | sg13g2_inv_1 | 4.3 | 1.7 | 0.076 | 0.117 | 1 | 10 | 10 |

   ### other register paths, worst setup

   0.874 ns from u_dn_fifo.read_pointer[0]$_DFFE_PP0P_/Q to u_dn_fifo.output_record[20]$_DFF_PP0_/D, arrival 8.867, required 9.741, skew -0.204

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_dn_fifo.read_pointer[0]$_DFFE_PP0P_ | sg13g2_sdfrbpq_1 | 13.4 | 6.1 | 0.111 | 0.367 | 3 | 15 | 29 |
   | 2 | hold26590 | sg13g2_dlygate4sd3_1 | 13.9 | 5.9 | 0.119 | 0.695 | 2 | 21 | 26 |
   | 3 | _26135_ | sg13g2_inv_2 | 33.8 | 6.9 | 0.113 | 0.143 | 7 | 21 | 37 |
   | 4 | rebuffer2217 | sg13g2_inv_4 | 97.9 | 85.1 | 0.166 | 0.182 | 5 | 13 | 452 |
   | 5 | _26134_ | sg13g2_and2_2 | 67.1 | 62.1 | 0.228 | 0.382 | 2 | 205 | 213 |
   | 6 | rebuffer5097 | sg13g2_buf_2 | 79.4 | 62.7 | 0.260 | 0.372 | 6 | 148 | 360 |
   | 7 | rebuffer5105 | sg13g2_buf_2 | 65.6 | 48.5 | 0.217 | 0.355 | 6 | 15 | 268 |
   | 8 | rebuffer5101 | sg13g2_buf_2 | 150.4 | 133.6 | 0.483 | 0.514 | 6 | 556 | 743 |
   | 9 | rebuffer5081 | sg13g2_buf_2 | 11.6 | 4.1 | 0.072 | 0.290 | 3 | 9 | 18 |
   | 10 | rebuffer5091 | sg13g2_buf_2 | 103.5 | 86.4 | 0.336 | 0.350 | 6 | 32 | 399 |
   | 11 | rebuffer12234 | sg13g2_buf_2 | 113.8 | 97.1 | 0.368 | 0.483 | 6 | 12 | 463 |
   | 12 | fanout15805 | sg13g2_buf_2 | 88.9 | 71.7 | 0.290 | 0.440 | 6 | 14 | 339 |
   | 13 | rebuffer12233 | sg13g2_buf_2 | 245.3 | 227.7 | 0.781 | 0.712 | 6 | 296 | 1084 |
   | 14 | _44547_ | sg13g2_a22oi_1 | 3.7 | 1.0 | 0.174 | 0.317 | 1 | 8 | 7 |
   | 15 | _44548_ | sg13g2_nand4_1 | 5.4 | 4.0 | 0.094 | 0.149 | 1 | 27 | 26 |
   | 16 | hold29665 | sg13g2_dlygate4sd2_1 | 5.8 | 3.3 | 0.056 | 0.339 | 1 | 16 | 17 |
   | 17 | hold31585 | sg13g2_buf_2 | 4.9 | 2.3 | 0.036 | 0.121 | 1 | 12 | 12 |


   ### worst hold

   0.092 ns from u_classifier.u_lower.g_rule[16].zeros[25]$_DFF_PP0_/Q to u_classifier.u_lower.g_rule[16].zeros[26]$_DFF_PP0_/SCD, arrival 1.143, required 1.052, skew 0.169

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_classifier.u_lower.g_rule[16].zeros[25]$_DFF_PP0_ | sg13g2_sdfrbpq_1 | 9.0 | 2.6 | 0.031 | 0.134 | 2 | 6 | 19 |


   ### shift, worst setup

   25.870 ns from u_merge.port_queue[0].credit$_DFF_PP0_/Q to scan_out[10], arrival 7.200, required 33.070, skew 0.074

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_merge.port_queue[0].credit$_DFF_PP0_ | sg13g2_sdfrbpq_1 | 11.7 | 6.4 | 0.087 | 0.363 | 1 | 31 | 32 |
   | 2 | rebuffer14709 | sg13g2_inv_2 | 202.4 | 194.5 | 0.641 | 0.482 | 2 | 318 | 854 |
   | 3 | _28627_ | sg13g2_inv_2 | 165.1 | 163.7 | 0.544 | 0.692 | 1 | 889 | 914 |
   | 4 | hold24174 | sg13g2_dlygate4sd3_1 | 2.7 | 1.3 | 0.058 | 0.873 | 1 | 9 | 8 |
   | 5 | hold24175 | sg13g2_dlygate4sd3_1 | 3.6 | 2.2 | 0.062 | 0.637 | 1 | 12 | 11 |
   | 6 | hold26929 | sg13g2_dlygate4sd3_1 | 3.7 | 1.3 | 0.062 | 0.639 | 1 | 6 | 7 |
   | 7 | output10738 | sg13g2_buf_2 | 18.1 | 8.1 | 0.064 | 0.158 | 1 | 48 | 48 |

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
run and the trial sign-off ran beside it. That CI ran ``make checks``, and
with it ``check-delay-cells``, but not the new bad cases, which passed once by
hand on the release layout.

Commit 39c2cbd puts ``check-delay-cells``, ``check-delay-cells-bad``,
``cell-classes`` and ``cell-classes-bad`` among the layout steps. ``make ci``
from a fresh clone of it ended ``ci: 30 passed, 0 failed`` in 2068 s (run
79), with the kit's extra rules and density deck running beside it. The
longest chain was again the flow and ``check-workload-same-bad``.

The kit's extra rules (run 78)
------------------------------

``signoff run signoff/extra_rules.toml --only drc`` on the release GDS, with
four sign-off cores, ran the kit's main and extra rules and found no marker in
6047 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6047 s
   deck pass ran 862 KLayout rules

Density deck (run 77)
---------------------

``make density-deck`` on the release GDS (``c6e3ca28``) ran the kit's 37
density rules on two threads. Only TM2.c, the chip's global TopMetal2 minimum,
has a marker:

.. code-block:: text

   Metal2: 35.61% [Min = 35.00%,  Max = 60.00%]
   Metal3: 37.49% [Min = 35.00%,  Max = 60.00%]
   TopMetal1: 34.64% [Min = 25.00%,  Max = 70.00%]
   chip's rules with markers, not counted: TM2.c (1)
   density-deck: PASS, 37 rules ran, none of the block's layers has a marker

Not run or not checked
----------------------

* Setup repair's margins were left as they were, so no group's slack was
  traded for cells.
* Only the 0.42 um fill spacing was timed.
* The first ``make fill-timing`` of the working tree's build failed its
  comparison, because its base was a sign-off run without the power check.
  Run 72 used run 71 as its base.
* The typical corner was not timed by group.
