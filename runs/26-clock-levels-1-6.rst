Clock levels on release 1.6
===========================

Release 1.6 builds each wide gated group's tree by location: the clock gate
drives one ``sg13g2_buf_16`` drive buffer beside it, which drives a level of
``sg13g2_buf_16`` buffers, which drive the ``sg13g2_buf_8`` leaves. Only the
leaves have a span limit (150 um of half perimeter). Run 80 measured the
core_clk arrival at every level of these trees, grouped by gate and by tap, on
release 1.6's final database (final DEF ``ed35be66``, as in runs 71 to 75).

The measurement
---------------

``make clock-levels`` runs ``checks/clock_levels.tcl`` on the final database
for each mode and corner. The script walks the core clock from its port
through buffers, delay cells, the clock mux and the clock gates, and takes a
gate as wide when its register clock pins span more than 400 um of half
perimeter, as the tree stage decides. Levels are found from the structure and
counted up from the leaves, which drive clock pins alone. A cell with one
load that is another cell is a pad. Arrivals are late rising arrivals with
the constraints' derates, as ``make check-clocks`` reads them. The report
holds the level summary, the five groups with the widest register spread,
one line for every wide group, the taps, the earliest and latest register of
the core clock and, in each mode, the worst hold path between two registers
of one wide group. The lists of every level, buffer and register go into TSV
files beside it (``clock_levels_func_slow.rpt`` with
``clock_levels_func_slow_levels.tsv``, ``_buffers.tsv`` and
``_registers.tsv``, for example). The script gives no verdict. It stops on a missing input, a
pin without an arrival, a level that it cannot place or a register that no
clock port reaches.

Run 80 ran it from commit c5a9cd3 on two threads, with the worst hold path
of run 73 (record Release 1.6, section Every stage of the worst paths) given
as the pin pair::

    make clock-levels BUILD=RELEASE REPORTS=OUT CHECK_CORNERS=slow \
        CHECK_SPEF=SIGNOFF/parasitics/slow_1p08V_125C.spef \
        CLOCK_LEVELS_PAIR='u_classifier.u_lower.g_rule[16].zeros[25]$_DFF_PP0_/Q u_classifier.u_lower.g_rule[16].zeros[26]$_DFF_PP0_/SCD'

Here ``RELEASE`` is the release 1.6 build folder, which was read-only,
``SIGNOFF`` its sign-off run and ``OUT`` a folder of your own. The SPEF is
named for each corner, because the stage's own SPEF in the build folder would
be taken before sign-off's.

The same command ran at fast with sign-off's ``fast_1p32V_m40C.spef``, at
both corners with the router's SPEFs with the fill grounded
(``7_final_slow.spef`` and ``7_final_fast.spef``), and once more at fast with
the fill grounded and ``CHECK_CELL_LIBERTY`` naming the flow platform's
Liberty folder. Each call, both modes at one corner, took 9 to 12 s. With the
fill grounded at slow it gives the figures of ``make check-clocks`` on the
same layout: 17,045 registers, 2.282 to 2.797 ns, skew 0.515 ns.

``make clock-levels-bad`` disconnected the first leaf below the gate with the
most clock pins, and the run stopped as it must:

.. code-block:: text

   Error: clock_levels.tcl, 256 cannot run: 8 register clock pins are reached from no clock port, the first u_merge.port_queue[0].queue_entry[0].word[121]$_DFF_PP0_/CLK, where core_gated_020457/A is unconnected
   clock-levels-bad: clock-levels stopped on tests/cases/clock_levels_open_leaf.tcl, as it must
   clock-levels-bad: PASS

The trees
---------

The layout holds 98 clock gates on core_clk, 95 of them wide, with 11,960
register clock pins. Every wide tree has three buffer levels: 95 drive
buffers, 405 buffers at level 1 and 2,882 leaves, and 48 pads stand behind 31
of the gates. No buffer drives cells on different levels, and the counts agree
with the cells' names (``core_gate_drive*``, ``core_gated_1*`` and
``core_gated_0*``).

Spread by level
---------------

The spread of a level is the latest less the earliest arrival at the input
pins of its cells inside one group. The table gives the median over the 95
groups and the worst group, with sign-off's parasitics (no fill). The pads
behind a gate stand in series, so their spread is the delay of the first pad.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - median mean, slow
     - median spread, slow
     - worst spread, slow
     - median mean, fast
     - median spread, fast
     - worst spread, fast
   * - gate CLK
     - 95
     - 1.578
     - 0
     - 0
     - 0.695
     - 0
     - 0
   * - gate GCLK
     - 95
     - 1.768
     - 0
     - 0
     - 0.776
     - 0
     - 0
   * - drive buffer
     - 95
     - 1.905
     - 0
     - 0
     - 0.835
     - 0
     - 0
   * - level 1
     - 405
     - 2.129
     - 0.023
     - 0.114 (lower rule 18)
     - 0.941
     - 0.018
     - 0.085 (lower rule 18)
   * - leaves
     - 2,882
     - 2.353
     - 0.045
     - 0.210 (lower rule 21)
     - 1.044
     - 0.029
     - 0.156 (lower rule 21)
   * - registers
     - 11,960
     - 2.509
     - 0.080
     - 0.300 (lower rule 21)
     - 1.110
     - 0.048
     - 0.205 (lower rule 21)

Times are in ns, and "lower rule 21" is the gate
``u_classifier.u_lower.g_rule[21].u_gate.u_cell``. The buffers of each level,
with loads at slow and slews at both corners:

.. list-table::
   :header-rows: 1

   * - level
     - median span
     - worst span
     - median load
     - worst load
     - worst slew, slow
     - worst slew, fast
   * - drive buffer
     - 1,491 um
     - 3,037 um
     - 339.1 fF
     - 620.2 fF
     - 0.241 ns
     - 0.064 ns
   * - level 1
     - 521 um
     - 2,556 um
     - 153.6 fF
     - 439.1 fF
     - 0.183 ns
     - 0.066 ns
   * - leaves
     - 61 um
     - 153 um
     - 22.4 fF
     - 60.5 fF
     - 0.067 ns
     - 0.030 ns

More than half of the median register spread at slow is already in place at
the leaf inputs (0.045 of 0.080 ns), and in the worst group 0.210 of 0.300 ns.
Across the leaves the median spread grows by 0.035 ns. The level-1 buffers
have no span limit, and their spans reach 2,556 um.

The five groups with the widest register spread at slow all belong to the
lower rule block and hold 129 registers each:

.. list-table::
   :header-rows: 1

   * - lower rule
     - tap
     - group span
     - drive span
     - worst level-1 span
     - level 1
     - leaves
     - registers, slow
     - registers, fast
   * - 21
     - ``core_tap_u_update1_gates17294``
     - 3,435 um
     - 2,544 um
     - 2,285 um
     - 0.083
     - 0.210
     - 0.300
     - 0.205
   * - 17
     - ``core_tap_center_gates17288``
     - 3,294 um
     - 2,401 um
     - 1,677 um
     - 0.096
     - 0.204
     - 0.264
     - 0.176
   * - 4
     - ``core_tap_center_gates17288``
     - 3,507 um
     - 2,000 um
     - 2,251 um
     - 0.093
     - 0.170
     - 0.262
     - 0.175
   * - 29
     - ``core_tap_u_update1_gates17294``
     - 2,944 um
     - 2,555 um
     - 2,108 um
     - 0.034
     - 0.176
     - 0.257
     - 0.154
   * - 20
     - ``core_tap_center_gates17288``
     - 3,088 um
     - 2,479 um
     - 1,808 um
     - 0.075
     - 0.172
     - 0.246
     - 0.148

The level columns are spreads at slow in ns. The drive span is the half
perimeter of the drive buffer with its loads. At fast, lower rule 5 (0.159 ns)
takes the place of rule 20 among the five.

Taps
----

Each tap's mean register arrival in ns, without the fill (sign-off's
parasitics) and with it grounded. The gates taps hold the wide groups, and
only ``core_tap_center_gates17288`` holds other gated registers (51).

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - wide gated
     - slow
     - slow, fill
     - fast
     - fast, fill
   * - ``core_tap_center_gates17288``
     - 7,274
     - 7,223
     - 2.514
     - 2.546
     - 1.109
     - 1.120
   * - ``core_tap_center_registers17289``
     - 359
     - 0
     - 2.481
     - 2.508
     - 1.069
     - 1.078
   * - ``core_tap_host_out_registers17297``
     - 66
     - 0
     - 2.284
     - 2.308
     - 1.005
     - 1.013
   * - ``core_tap_u_dn_fifo_gates17290``
     - 128
     - 128
     - 2.451
     - 2.497
     - 1.116
     - 1.136
   * - ``core_tap_u_dn_fifo_registers17291``
     - 213
     - 0
     - 2.429
     - 2.467
     - 1.071
     - 1.088
   * - ``core_tap_u_tracker_gates17292``
     - 64
     - 64
     - 2.370
     - 2.397
     - 1.040
     - 1.049
   * - ``core_tap_u_tracker_registers17293``
     - 723
     - 0
     - 2.420
     - 2.455
     - 1.067
     - 1.079
   * - ``core_tap_u_up_fifo_gates17284``
     - 128
     - 128
     - 2.420
     - 2.464
     - 1.077
     - 1.093
   * - ``core_tap_u_up_fifo_registers17285``
     - 213
     - 0
     - 2.498
     - 2.538
     - 1.098
     - 1.111
   * - ``core_tap_u_update0_registers17296``
     - 1,051
     - 0
     - 2.403
     - 2.468
     - 1.075
     - 1.100
   * - ``core_tap_u_update1_gates17294``
     - 3,217
     - 3,217
     - 2.488
     - 2.532
     - 1.110
     - 1.126
   * - ``core_tap_u_update1_registers17295``
     - 1,218
     - 0
     - 2.489
     - 2.543
     - 1.084
     - 1.100
   * - ``core_tap_u_update2_gates17286``
     - 1,200
     - 1,200
     - 2.522
     - 2.553
     - 1.118
     - 1.129
   * - ``core_tap_u_update2_registers17287``
     - 1,191
     - 0
     - 2.448
     - 2.511
     - 1.089
     - 1.113

Both ends of the core clock sit in wide groups at every corner, with and
without the fill. The earliest register is
``u_classifier.u_lower.g_rule[33].ones[58]`` behind its rule's gate on
``core_tap_center_gates17288``, and the latest is
``u_classifier.u_lower.g_rule[29].ones[53]`` behind its rule's gate on
``core_tap_u_update1_gates17294``.

.. list-table::
   :header-rows: 1

   * - parasitics
     - corner
     - earliest
     - latest
     - spread
     - mean
   * - sign-off, no fill
     - slow
     - 2.254
     - 2.737
     - 0.483
     - 2.488
   * - fill grounded
     - slow
     - 2.282
     - 2.797
     - 0.515
     - 2.528
   * - sign-off, no fill
     - fast
     - 0.990
     - 1.270
     - 0.279
     - 1.100
   * - fill grounded
     - fast
     - 1.000
     - 1.298
     - 0.298
     - 1.115

The worst hold hop
------------------

In both modes at fast, with and without the fill, the worst hold path between
two registers of one wide group is the scan hop of run 73, from
``u_classifier.u_lower.g_rule[16].zeros[25]`` to the ``SCD`` pin of
``zeros[26]``, 7 um apart. The two clock paths part at the output of the drive
buffer ``core_gate_drive17681`` at (2143, 325). Their leaves stand 43 um
apart, but they hang from different level-1 buffers, at (1922, 608) and
(2895, 476), whose leaves span 1,973 and 1,246 um. With the fill grounded at
fast, in func:

.. code-block:: text

   | step | launch cell | level | in ns | out ns | capture cell | level | in ns | out ns | wire skew ns | cell skew ns | skew ns |
   | 0 | core_gate_drive17681 | drive buffer | - | 0.844 | core_gate_drive17681 | drive buffer | - | 0.844 | - | - | 0.000 |
   | 1 | core_gated_117678 | level 1 | 0.906 | 1.007 | core_gated_117679 | level 1 | 0.937 | 1.045 | 0.031 | 0.007 | 0.038 |
   | 2 | core_gated_017663 | leaves | 1.048 | 1.133 | core_gated_017662 | leaves | 1.102 | 1.192 | 0.015 | 0.005 | 0.059 |
   | 3 | u_classifier.u_lower.g_rule[16].zeros[25]$_DFF_PP0_ | register | 1.136 | - | u_classifier.u_lower.g_rule[16].zeros[26]$_DFF_PP0_ | register | 1.195 | - | -0.001 | 0.000 | 0.058 |

The trees' own skew between the two pins, with late arrivals on both paths,
is 0.058 ns, and it arises at level 1. The drive buffer's net and the two
level-1 buffers give 0.038 ns of it (0.031 ns in the wire), and the level-1
nets and the two leaves 0.021 ns (0.015 ns in the wire). The leaves' nets to
the pins add nothing.

The 0.169 ns of run 73 is the skew as hold times it, the
capture path's late arrival less the launch path's early one, before
pessimism removal. Most of it is the derates' spread. The checks read the
kit's Liberty (revision 0.1.4), and ``flow/paths.tcl`` reads the flow
platform's copy (0.1.3), which gives other delays:

.. list-table::
   :header-rows: 1

   * - func at fast, fill grounded
     - kit's Liberty
     - platform's Liberty
   * - hold slack
     - +0.082 ns
     - +0.094 ns
   * - skew as hold times it
     - 0.210 ns
     - 0.164 ns
   * - derates' spread up to the drive buffer, taken back by pessimism removal
     - 0.115 ns
     - 0.079 ns
   * - derates' spread on the launch path after it
     - 0.036 ns
     - 0.027 ns
   * - trees' own skew
     - 0.058 ns
     - 0.058 ns
   * - of which at level 1
     - 0.038 ns
     - 0.038 ns
   * - of which at the leaves
     - 0.021 ns
     - 0.020 ns

With the platform's Liberty this script gives 0.164 ns and +0.094 ns, where
run 73 gives 0.169 ns and +0.092 ns from the other timer on the DEF. After
pessimism removal the hold check sees 0.095 ns of skew with the kit's Liberty
and 0.085 ns with the platform's: the trees' own 0.058 ns and the derates on
the 0.29 ns of launch path below the drive buffer. The second part shrinks
only where the two registers part lower in the tree.

In shift the same path has the same slack and own skew, with 0.238 ns of timed
skew (0.144 ns taken back). Without the fill it reads +0.080 ns, with 0.060 ns
of own skew, 0.040 ns of it at level 1. At slow the pair has +0.379 ns, and the
worst hop inside a group is ``g_rule[22].zeros[37]`` to ``zeros[34]`` at
+0.328 ns (no fill), whose own skew of 0.107 ns arises at the leaves.

Not run or not checked
----------------------

* The hold cells were not classed by the path that they serve, so the share
  of hold repair that this skew causes is not known yet.
* The typical corner was not run, and no clock slew was held to a limit.
* The levels were measured on release 1.6 alone. No rebuilt tree was read.
* ``make clock-levels`` and ``make clock-levels-bad`` are not among the steps
  of ``make ci``. The bad case passed once by hand, at slow with sign-off's
  parasitics.
* The release's reports folder holds the two registers of the pin pair only
  in its scan chain lists, so the pair was taken from run 73.
