Hold cells by path on release 1.6
=================================

Run 81 classed every hold cell of release 1.6's final layout by the path that
it serves. It took ``make hold-classes`` at commit bceef52 to the release
build in ``/var/cache/fakfak-ste/rel16/ste``, with the reports in a build
folder of its own, twice:

* with sign-off's own parasitics, which leave the fill out
  (``HOLD_SPEF_DIR=/var/cache/fakfak-ste/rel16/signoff/ste/parasitics``),
* with the router's SPEFs of the same layout, the fill grounded
  (``7_final_slow.spef`` and ``7_final_fast.spef``, the stage's own).

Each run timed func and shift at slow and fast in four one-thread sessions
side by side and took 12 to 14 s. Both ended with ``hold-classes: PASS``:

.. code-block:: text

   shift at fast: traced: 7083 cells in 2 s, 0 with no hold path in shift_fast
   func at fast: traced: 7083 cells in 2 s, 295 with no hold path in func_fast
   hold-classes: margins cts repair hold 0.05, cts sram inputs 0.1, route repair hold 0.05, eco repair hold 0.03, eco sram inputs 0.07
   hold-classes: PASS

How the cells are classed
-------------------------

The layout holds 7,083 hold and delay cells outside the clock trees, 0.0872
mm2 in all: 6,805 ``hold*`` cells of hold repair (3,289 ``sg13g2_buf_2``, 35
``sg13g2_buf_4`` and 3,481 delay cells), 22 ``hold_drive*`` buffers, 234
``sram_hold*`` and 4 ``scan_hold*`` delay cells, and 18 delay cells of other
names. The 10 delay cells on clock nets (``clock_pad_*``) belong to the trees
and are left out.

For each cell and each of the four scenes the check takes the path of least
hold slack through the cell's output. The scene with the lowest slack is the
one whose hold needed the cell, and its path decides the class, by its ends:

* SRAM inputs, where the path ends at a macro pin,
* capture ports, from ``dn_*`` and ``up_*`` data, valid and last,
* scan ports, from ``scan_in`` or ``scan_en`` or to ``scan_out``,
* host inputs, from ``host_in_data``, ``host_in_valid`` and ``host_out_ready``,
* host outputs, to ``host_out_data``, ``host_out_valid`` and ``host_in_ready``,
* a scan hop inside one gated group, a register to a scan input (SCD) whose
  two clock paths pass the same clock gate, and otherwise a scan hop between
  groups or taps,
* the shift crossing from the storage registers of ``u_dn_fifo`` and
  ``u_up_fifo`` into core_clk registers,
* other register paths.

The host inputs are a class of their own because 140 cells serve them and no
other class fits a path from a port into the command unit's registers.
``host_in_ready`` goes with the host outputs, since it carries the same 0.8 ns
minimum delay.

The timing reads the constraints as the flow does, so in func ``scan_en`` and
``scan_in`` are free and the host outputs carry their 0.8 ns minimum delay.
These are the constraints that the repairs worked to. The 295 cells without a
hold path in func serve paths that only shift times.

The step that added a cell is the first of ``4_place.def``, ``5_cts.def``,
``6_route.def``, ``6_eco.def`` and ``7_final.def`` that holds it. Its margin
is the one that the stage script gives that step: 0.05 ns for the repair and
0.1 ns for the SRAM inputs at the clock-tree stage, 0.05 ns at the route
stage, 0.03 ns and 0.07 ns at the ECO stage. The check reads these from
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/eco.tcl``. Fifteen cells were
held at placement already, as buffers of placement's repairs, and a
later hold repair made them delay cells. Each of them is judged by the margin
of the step that did so.

Skew, deficit and share
-----------------------

These figures are taken on the path of the deciding scene, in ns:

* skew is the capture clock's arrival at its register less the clock
  reconvergence pessimism, less the launch clock's arrival at its register.
  For a port's input delay the launch arrival is the clock arrival that the
  delay counts from. A minimum delay to a port has no capture clock and no
  skew.
* slack without is the hold slack less the delays of every hold and delay
  cell on the path, each taken from its input pin to its output pin.
* deficit is the step's margin less slack without, that is what the path
  would miss without its hold cells plus the margin.

The skew share of a class is the sum over its cells of area times
min(1, max(0, skew) / deficit), divided by the class's area. A cell whose path
has no skew, or whose deficit is 0 or below, counts 0. The column "where
needed" takes only the cells whose deficit is above 0.

A cell stays needed at a margin m in two senses. With its path, it is needed
where the worst path through it in any scene, less every hold cell on that
path, has less than m of slack. Alone, it is needed where that path less the
cell's own delay has less than m. The first counts every cell of a path that
needs any delay, and the second judges each cell with the others in place,
so the cells that a cut would keep lie between the two.

Cells by class
--------------

Sign-off's parasitics give the figures below, with the skew share on the
grounded-fill copy beside them. One cell is a scan hop with the fill and an
other register path without it, and no other cell changes class. Delay is
each cell's own delay in its deciding scene, and every cell was needed at the
fast corner.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area um2
     - mean delay ns
     - scenes that needed them
     - step
     - skew share
     - with fill
     - where needed
   * - scan hop inside one gated group
     - 14
     - 154.2
     - 0.090
     - func 14
     - cts 9, route 4, eco 1
     - 0.471
     - 0.471
     - 1.000
   * - scan hop between groups or taps
     - 4,465
     - 52,907.8
     - 0.092
     - func 4,429, shift 36
     - place 1, cts 1,595, route 1,946, eco 923
     - 0.262
     - 0.264
     - 1.000
   * - SRAM inputs
     - 279
     - 3,944.5
     - 0.108
     - func 279
     - place 1, cts 230, route 37, eco 11
     - 0.000
     - 0.000
     - 0.000
   * - capture ports
     - 197
     - 3,207.9
     - 0.231
     - shift 197
     - route 132, eco 65
     - 0.000
     - 0.000
     - none needed
   * - scan ports
     - 74
     - 1,012.4
     - 0.175
     - func 58, shift 16
     - place 2, cts 31, route 37, eco 4
     - 0.158
     - 0.158
     - 0.164
   * - host inputs
     - 140
     - 1,721.9
     - 0.113
     - shift 140
     - cts 61, route 42, eco 37
     - 0.813
     - 0.763
     - 1.000
   * - host outputs
     - 263
     - 4,002.6
     - 0.199
     - func 263
     - cts 198, route 65
     - 0.000
     - 0.000
     - 0.000
   * - shift crossing from FIFO storage
     - 340
     - 4,559.6
     - 0.107
     - shift 340
     - cts 3, route 3, eco 334
     - 0.535
     - 0.100
     - 1.000
   * - other register paths
     - 1,311
     - 15,699.9
     - 0.096
     - func 1,049, shift 262
     - place 11, cts 248, route 843, eco 209
     - 0.612
     - 0.567
     - 1.000
   * - all
     - 7,083
     - 87,211.0
     - 0.103
     - func 6,092, shift 991
     - place 15, cts 2,375, route 3,109, eco 1,584
     - 0.316
     - 0.285
     - 0.767

Scan hops are the largest class by far, 4,479 cells and 53,062 um2 (61% of
the hold cell area), but only 14 cells serve a hop inside one gated group.
By the clock gates of their ends:

.. list-table::
   :header-rows: 1

   * - hop
     - cells
     - area um2
     - skew share
     - largest skew ns
   * - same gate (a wide gated group)
     - 14
     - 154.2
     - 0.471
     - 0.221
   * - other gate, same tap
     - 1,998
     - 21,509.6
     - 0.180
     - 0.277
   * - other tap
     - 2,409
     - 30,538.2
     - 0.300
     - 0.268
   * - same tap, one end ungated
     - 58
     - 860.0
     - 1.000
     - 0.280

Of these, 3,306 cells (38,903 um2) serve hops from a register of one rule to
a register of another (``g_rule[22].zeros[3]`` to ``g_rule[20].zeros[3]``, for
example), and each rule has a gate of its own. Ordering a chain's run through
one wide group by leaf would leave these hops as they are.

Where a path still needs delay, its skew covers the whole deficit in every
class but the SRAM inputs and the minimum delays. In the per-cell table the
946 scan hop cells whose paths still need delay have a median deficit of
0.018 ns against a median skew of 0.147 ns. The skew shares of the whole classes are lower because most cells sit on
paths that keep their margin without any hold cell on the final layout, so
they count 0. The SRAM inputs' skew is negative, since the macros are clocked
early by design, and their cells make up the macros' own hold time. The timer
gives 0.335 ns of it at ``B_DIN[18]`` of ``u_update1.u_sram3`` at fast.

The capture ports' 197 cells were all added by the route and ECO stages, and
shift decides them, where the ports count from the tester's mean arrival of
scan_clk. On the final layout none of their paths needs delay, with or
without the fill.

The shift crossing from the FIFO storage is the class that the fill moves
most. With sign-off's parasitics 179 of its 340 cells (2,440 um2) sit on
paths that still need delay, and with the fill grounded only 37 (455 um2).
Every one of its paths ends at ``output_record`` (183 cells downstream, 157
upstream), where the setup-limiting path of the release 1.6 record ends too.

Other register paths split by the trees of their ends. In func, 734 cells
serve core_clk paths (the FIFO transport registers into the merge queue among
them), 169 the downstream capture registers into the FIFO storage and 146 the
upstream ones. In shift, 190 and 67 cells serve the crossings from the
forwarded trees into core_clk other than the FIFO storage. Most of them delay
the capture units' Gray-coded counters (``malformed_count``,
``overflow_count``) into their synchronizers in the command unit, and 20 the
FIFOs' write pointers into theirs. The counters' paths are the largest
outside the constraints, with 0.36 to 0.40 ns of hold cells and 0.42 ns of
skew each:

.. code-block:: text

   | u_dn_capture.overflow_count[21]$_DFFE_PP0P_/Q | u_command.u_dn_overflow_sync.stage1[21]$_DFF_PP0_/D | other register paths | shift_fast | 4 | 43.5 | 0.363 | 0.130 | -0.233 | 0.421 |

Steps and margins
-----------------

Each step's cells against its margin, with the area of the cells whose paths
still need delay, first with sign-off's parasitics and then with the fill
grounded. The cells that the constraints fix (below) are left out of the
judged columns.

.. list-table::
   :header-rows: 1

   * - step and margin
     - cells
     - area um2
     - fixed by constraints
     - path needs delay at own margin, um2
     - path needs delay at 0.02 ns, um2
     - needed alone at 0.02 ns, um2
   * - cts, repair 0.05 ns
     - 2,151
     - 30,756.0
     - 224
     - 15,576.7 / 16,015.8
     - 7,344.8 / 7,368.3
     - 5,690.0 / 5,664.6
   * - cts, SRAM inputs 0.1 ns
     - 230
     - 3,389.3
     - 0
     - 3,389.3 / 3,389.3
     - 2,688.9 / 2,186.3
     - 1,017.9 / 616.9
   * - route, repair 0.05 ns
     - 3,115
     - 35,687.3
     - 97
     - 6,829.4 / 5,689.9
     - 2,935.7 / 2,857.7
     - 662.3 / 558.8
   * - eco, SRAM inputs 0.07 ns
     - 4
     - 58.1
     - 0
     - 58.1 / 58.1
     - 29.0 / 0.0
     - 29.0 / 0.0
   * - eco, repair 0.03 ns
     - 1,583
     - 17,320.3
     - 0
     - 5,269.1 / 3,236.9
     - 5,082.2 / 2,741.6
     - 2,854.1 / 1,028.8

On the final layout 31,123 um2 of the 82,397 um2 outside the constraints lie
on paths that still need delay at their own step's margin (28,390 um2 with the
fill). The rest, 51,275 um2, lie on paths that keep their margin in every
scene without any of their hold cells. The figures are what the final layout
needs, and they do not tell whether a cell was needed on the parasitics and
trees of the stage that added it. The route stage's cells are the most
outlived, with 6,829 of 35,687 um2 still needed.

The report also counts each cell alone at its margin less 0.02 ns. That
keeps 494, 183, 63, 4 and 159 cells of the five rows with sign-off's
parasitics.

Margin cut to 0.02 ns by class
------------------------------

.. list-table::
   :header-rows: 1

   * - class
     - cells judged
     - path needs delay at 0.02 ns, cells (um2)
     - with fill, cells (um2)
     - needed alone at 0.02 ns, cells (um2)
   * - scan hop inside one gated group
     - 14
     - 5 (72.6)
     - 5 (72.6)
     - 2 (32.7)
   * - scan hop between groups or taps
     - 4,465
     - 302 (4,612.3)
     - 310 (4,748.4)
     - 233 (3,730.5)
   * - SRAM inputs
     - 279
     - 189 (2,768.8)
     - 153 (2,237.1)
     - 69 (1,046.9)
   * - capture ports
     - 197
     - 0
     - 0
     - 0
   * - scan ports
     - 16
     - 10 (130.6)
     - 10 (130.6)
     - 6 (94.3)
   * - host inputs
     - 140
     - 90 (1,219.3)
     - 82 (1,114.0)
     - 51 (778.4)
   * - host outputs
     - 0
     - 0
     - 0
     - 0
   * - shift crossing from FIFO storage
     - 340
     - 170 (2,326.1)
     - 3 (32.7)
     - 105 (1,649.3)
   * - other register paths
     - 1,311
     - 539 (6,951.0)
     - 528 (6,818.5)
     - 186 (2,921.2)
   * - all
     - 6,762
     - 1,305 (18,080.6)
     - 1,091 (15,153.9)
     - 652 (10,253.3)

Sign-off's parasitics keep more cells needed than the grounded-fill copy in
every class but the scan hops between groups. A cut must hold in both, so the
larger figure of each class counts, and at 0.02 ns between 10,388 and 18,217
um2 of the 82,397 um2 would stay needed, every path judged where it lies
now. Neither bound times the layout again after cells
are taken out, so their loads and wires are not counted.

Cells that the constraints fix
------------------------------

The 0.8 ns minimum delay to the host outputs and the 1.0 ns minimum delay to
``scan_out`` in ``constraints/func.sdc`` need 321 cells, all at fast in func.
They are marked in the report and left out of the margin figures above.

.. list-table::
   :header-rows: 1

   * - constraint
     - cells
     - area um2
     - class
     - also needed in shift
   * - host output padding, 0.8 ns
     - 263
     - 4,002.6
     - host outputs
     - 263
   * - scan output minimum delay, 1.0 ns
     - 58
     - 811.0
     - scan ports
     - 4 (0 with the fill)

In shift the host outputs count from the tester's mean arrival of scan_clk,
and without their cells they would still miss the 0.05 ns margin. They would
need 0.03 to 0.08 ns each there, against the 0.8 ns that they carry.

Ten largest paths
-----------------

A path's area is that of the cells that it decides. All ten are minimum-delay
paths of the constraints (sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - area um2
     - hold cell delay ns
     - slack ns
     - slack without ns
   * - ``u_classifier.u_lower.g_rule[18].zeros[53]``
     - ``scan_out[9]``
     - 5
     - 70.8
     - 0.771
     - 0.125
     - -0.645
   * - ``u_tracker.entry_valid[272]``
     - ``scan_out[11]``
     - 6
     - 68.9
     - 0.720
     - 0.162
     - -0.559
   * - ``u_classifier.u_upper.g_rule[9].zeros[53]``
     - ``scan_out[8]``
     - 5
     - 67.1
     - 0.848
     - 0.213
     - -0.635
   * - ``u_up_fifo.output_record[57]``
     - ``scan_out[13]``
     - 6
     - 67.1
     - 0.574
     - 0.114
     - -0.460
   * - ``u_dn_fifo.stamp_pointer[2]``
     - ``scan_out[4]``
     - 5
     - 65.3
     - 0.696
     - 0.288
     - -0.408
   * - ``u_command.out_data[9]``
     - ``host_out_data[9]``
     - 4
     - 63.5
     - 0.804
     - 0.215
     - -0.588
   * - ``u_command.out_data[6]``
     - ``host_out_data[6]``
     - 4
     - 63.5
     - 0.796
     - 0.218
     - -0.578
   * - ``u_command.out_data[58]``
     - ``host_out_data[58]``
     - 4
     - 63.5
     - 0.802
     - 0.216
     - -0.585
   * - ``u_command.out_data[44]``
     - ``host_out_data[44]``
     - 4
     - 63.5
     - 0.812
     - 0.220
     - -0.591
   * - ``u_command.out_data[56]``
     - ``host_out_data[56]``
     - 4
     - 63.5
     - 0.802
     - 0.220
     - -0.582

Other delay cells
-----------------

The 18 delay cells of other names were buffers that a hold repair turned into
delay cells:

.. list-table::
   :header-rows: 1

   * - cells
     - added by
     - made a delay cell by
     - class
   * - ``rebuffer2126``, ``rebuffer2150``, ``rebuffer2156``,
       ``rebuffer2158``, ``rebuffer2173``, ``rebuffer2713``, ``rebuffer2756``
     - place
     - cts
     - other register paths (capture registers into FIFO storage)
   * - ``rebuffer2710``, ``rebuffer2711``, ``rebuffer2735``
     - place
     - route
     - other register paths (capture registers into FIFO storage)
   * - ``rebuffer5497``
     - place
     - cts
     - other register paths
   * - ``rebuffer4586``
     - place
     - route
     - SRAM inputs
   * - ``rebuffer15975``
     - place
     - cts
     - scan hop between groups or taps
   * - ``load_slew15710``
     - place
     - cts
     - scan ports (``scan_out[15]``)
   * - ``long_drive23728``
     - cts
     - route
     - host inputs
   * - ``long_drive23904``, ``long_drive23905``, ``long_drive23906``
     - cts
     - eco
     - shift crossing from FIFO storage

``hold16826`` is a hold buffer of placement's setup repair that was not taken
out before the trees, and the route stage made it a delay cell.

Bad input
---------

``make hold-classes-bad`` renames the first hold delay cell by name to
``hold_renamed`` in each session's database, on the clock-tree stage with
parasitics from the placement. The merge stopped on it, as it must:

.. code-block:: text

   shift at slow: case: renamed hold23596 (sg13g2_dlygate4sd1_1) to hold_renamed
   MISS: hold_renamed: held by no stage DEF, so the step that added it is unknown
   hold-classes-bad: hold-classes failed on tests/cases/hold_cells_renamed.tcl, as it must
   hold-classes-bad: PASS

What was not run
----------------

Sign-off itself was not run. Its parasitics are those of the release run, and
the constraints were read as the flow reads them, not in sign-off's own view,
which holds ``scan_en`` and ``scan_in`` at 0 in func and drops the host
outputs' 0.8 ns. The typical corner was not timed. No cell was taken out and
no layout was timed again after a cut, so the margin figures are bounds from
the present paths. The arrival at each level of the wide gated trees is not
part of this run. ``make hold-classes`` is not among the steps of ``make
ci``. The per-cell table (``hold_cells.tsv``, with each cell's master, delay,
area, step, class, scene, skew and slack without its hold cells) stays in the
build folder beside ``hold_cells.rpt``.
