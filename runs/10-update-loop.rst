The update loop's lost setup margin
===================================

In the release 1.0 layout (run 18, commit 0aa946c) the worst setup path at the
slow corner is update unit 0's add and forward, +0.387 ns from
``u_update0.memory_word[32]`` to ``u_update0.result_word[39]``. In run 9
(commit 09faa52), with the same RTL, the worst path into unit 0's result had
+1.187 ns, and the worst into any unit's result +1.118 ns (that one in unit 2).

Cause
-----

Run 20 rebuilt run 9 from a clean checkout of 09faa52, and sign-off's slack
check gave its figures again (+0.217 ns setup, +0.055 ns hold). Run 21 placed
commit 6047ed0, the first commit after run 9 that changes a placement input,
and its placement is byte for byte that of run 12 (commit adcc96d). Unit 0's
loop already runs through the south band there, so the change came with
6047ed0, which put the FIFO output registers into their port's fence and
widened the downstream fence under unit 0's west channel:

.. code-block:: text

   run 9:  | dn | 0.00 to 480.96 | 0.00 to 328.86 | 2468 | 1300 | 94813 | 59.9% |
   run 18: | dn | 0.00 to 521.76 | 0.00 to 328.86 | 2596 | 1428 | 102942 | 60.0% |

The unit region is the same in both runs, since the fence already covered the
west channel in run 9 (DEF units):

.. code-block:: text

   - u_update0 ( 224770 328860 ) ( 305080 1028160 ) ( 774850 0 ) ( 855160 1028160 ) ;

What moved is the first placement, in which each unit's registers may use
either of the unit's two channels. A copy of the placement script that also
wrote the first placement showed where the registers of the latency sum (bits
32 to 63, beside SRAM 1 in the west channel) were put:

.. list-table:: Registers of bits 32 to 63 of update unit 0 after the first placement
   :header-rows: 1

   * - run, register
     - west channel
     - east channel
     - between the channels
   * - run 9, ``result_word``
     - 21
     - 9
     - 2
   * - run 9, ``history1_word``
     - 21
     - 8
     - 3
   * - run 18, ``result_word``
     - 0
     - 20
     - 12
   * - run 18, ``history1_word``
     - 2
     - 15
     - 15

Once the regions are released, the incremental placement pulls the registers
back to their SRAM, but in run 18 it left 216 cells of the sum's logic over
SRAMs 1 and 2. Legalizing dropped them into the band just east of the fence
corner (x 522 to 788 um, y 280 to 325 um), with the four select registers of
the forwarding multiplexer, so the loop leaves the channel twice. Setup repair
never took up these paths, since the placement estimate gave the worst of
them +0.169 ns, above the repair's margin of 0.1 ns, and their cells kept
drive 1:

.. code-block:: text

   delay  cell                                      origin     span um  routed um
   0.899  u_update0.memory_word[32] sdfrbpq_1       (264, 446)     388        927
   0.682  _31465_ nand2_1                           (573, 325)       6        318
   0.603  _31466_ nand2_1                           (579, 325)       3        330
   0.875  rebuffer14425 buf_1                       (568, 318)     385        852
   1.000  _31620_ inv_1                             (303, 438)     474        482
   0.622  remap17387 or2_1                          (775, 438)     327        368
   0.535  _31676_ o21ai_1                           (561, 325)     376        377

The span is the distance to the next pin of the path, and the routed length is
that of the whole net. The same pattern of weak repair cells on long wires set
the worst paths elsewhere as soon as placement moved. On the inset floorplan
alone (run 25, :doc:`09-outline`) a ``buf_1`` drove 873 um in a rule compare
(+0.232 ns) and the core reset's way to the upstream read reset synchronizer
ran through 30 ``buf_1`` and ``buf_2`` repair buffers (+0.224 ns).

Fix
---

Two changes, each aimed at one half of the cause:

* Commit 6fe9efe bars ``sg13g2_buf_1`` and ``sg13g2_inv_1`` from repair and,
  after each setup repair (placement, clock tree, global routing), gives
  every drive-1 cell whose net spans more than 200 um the drive-2 cell of its
  kind (``size_long_drivers`` in ``flow/setup.tcl``).
* Commit b6a9e63 holds each update unit's register on the data pins of one
  channel's SRAMs (read data, result, first history word, found through the
  clearing gate of the write data and any buffers) in that channel for the
  first placement, and leaves the shared registers (operands, selects,
  addresses) both channels.

Runs 22 to 24 tried the placement half on run 18's floorplan first. With the
channel regions alone (run 22) unit 0's sum stayed in the west channel and its
worst path into the result had +1.800 ns, but the five worst paths still held
14 cells of drive 1 on more than 200 um of wire. A wire length limit of 200 um
in repair (run 23) added 16,067 buffers at placement, and global routing
stopped on congestion (GRT-0232). A strengthening step that also buffered
registers and single-size gates (run 24) reached +0.873 ns, but it took the
port skew of ``scan_clk`` at the slow corner to 1.163 ns against the limit of
1.2 ns, so it was not kept. On the inset floorplan a wire length limit of
400 um (run 26) added 6,783 buffers and a 525 um detour on an SRAM output,
which broke its 64 fF load limit. Raising the hold margin of the routing
stage from 0.05 to 0.08 ns (run 28) added about 1,000 hold buffers and left the
worst hold path where it was, so it was dropped as well.

Results
-------

.. list-table:: Slack in ns at the slow corner unless noted, from sign-off's parasitics
   :header-rows: 1

   * - figure
     - run 9 (run 20)
     - run 18
     - run 25
     - run 27
     - run 29
   * - worst setup, func
     - +0.217
     - +0.387
     - +0.224
     - +0.755
     - +0.893
   * - worst hold, fast
     - +0.055
     - +0.085
     - +0.029
     - +0.028
     - +0.056
   * - into the add-and-forward result, any unit
     - +1.118
     - +0.387
     - +1.117
     - +1.412
     - +1.697
   * - around the loop, any unit
     - +1.241
     - +0.541
     - +1.274
     - +2.084
     - +2.395
   * - drive-1 cells on over 200 um in the five worst paths
     - 14
     - 7
     - \-
     - 0
     - 0
   * - cell area, mm2
     - 1.764
     - 1.824
     - 1.823
     - 1.851
     - 1.817

Run 25 is the inset floorplan with release 1.0's repair, run 27 adds the
barred cells and the sizing, and run 29 the channel regions. In run 29 the
worst setup path is an SRAM read of update unit 1 (6.92 ns in the macro), and
none of the 40 worst ``core_clk`` paths has a drive-1 cell on a net of more
than 200 um half perimeter. The worst hold path is the downstream FIFO
crossing in shift at the fast corner, as in run 18. Sign-off's slack, clocks
and electrical checks and ``make checks`` passed on run 29 (``scan_clk`` port
skew at slow 0.366 ns, the south band at 64.6% and the widest channel at 64.7%
at placement).

The two halves each take part of the loss back. The sizing alone (run 27)
brought the loop back, and the regions (run 29) moved the worst path out of
the update units. In run 29 unit 0's worst path into its result still has 12
of its 30 cells in the south band, at +1.980 ns.

Not checked: runs 22 to 24 and 26 were judged on sign-off's slack and, for
run 24, its clocks and electrical checks only. Runs 20 to 24 were built in
side checkouts and are not committed.
