Critical paths of the release layout
====================================

The release layout, rebuilt from a clean checkout of commit 0aa946c in
sign-off run 18, passed every timing check with +0.387 ns of setup slack in
func at the slow corner and +0.085 ns of hold slack at the fast corner. This
record reads its critical paths as they stand, with what limits each one and
what would buy margin if a faster grade were asked for. An earlier reading of
run 9's layout found the downstream FIFO output registers at the head of the
setup list, and the comparison with it is given at the end.

.. image:: ../doc/images/placement.png

Placement density of run 18, drawn from the placement report's 50 um density bins (blue empty to red 90% and over, grey macros and halos).

The figures come from ``flow/paths.tcl``, which you run on the final layout
with:

.. code-block:: sh

   make timing-paths
   make timing-paths PATHS_RUNS=shift:fast

The target times func at the slow and fast corners and shift at the slow
corner unless ``PATHS_RUNS`` names others. Each mode and corner is timed in a
session of its own on ``build/ste/7_final.def``, with the parasitics that the
sign-off run in ``build/signoff/ste`` extracted for that corner, and the
target stops unless that run's ``report.json`` names the DEF's hash. The
script reads the constraints as sign-off does (``SIGNOFF_MODE`` and the corner
set, clocks propagated, on-chip variation, and the parasitics read again after
the constraints) and writes ``build/ste/reports/paths_<mode>_<corner>.rpt``.
Each section must find its paths, and a section that finds none stops the
script with an error. Every section of the four reports of run 18 found its
paths.

In the reports, skew is the capture clock's arrival at its pin less the launch
clock's, before pessimism removal, so a positive skew helps setup and costs
hold. Locations are in um from the die's origin. The parasitics leave 432
drivers unannotated, every one a data output of an SRAM's write port
(``B_DOUT``), and none of them lies on a reported path.

Agreement with sign-off
-----------------------

.. list-table:: Worst slack in ns, sign-off's ``report.json`` against the script
   :header-rows: 1

   * - check
     - run 18
     - ``flow/paths.tcl``
   * - setup, func, slow (``setup_slack_ns``)
     - 0.386791
     - 0.3868
   * - hold, func, slow
     - 0.196567
     - 0.1966
   * - setup, func, fast
     - 3.002878
     - 3.003
   * - hold, func, fast
     - 0.084617
     - 0.0846
   * - setup, shift, slow
     - 25.723892
     - 25.72
   * - hold, shift, slow
     - 0.196561
     - 0.1966
   * - setup, shift, fast
     - 28.213027
     - 28.21
   * - hold, shift, fast (``hold_slack_ns``)
     - 0.084593
     - 0.0846

The timer's path listing gives four significant figures, so slacks above
10 ns read to 10 ps, and within that every figure agrees. Every worst path
ends at the endpoint that sign-off names for it. Note that ``hold_slack_ns``
comes from shift, on a crossing inside the upstream FIFO, and lies 24 fs below
the func figure, which is a scan hop between rule registers.

Setup at the slow corner
------------------------

.. list-table:: Five worst setup paths, func, slow
   :header-rows: 1

   * - slack
     - startpoint
     - endpoint
     - skew
     - stages
   * - 0.387
     - ``u_update0.memory_word[32]``
     - ``u_update0.result_word[39]``
     - -0.233
     - 15
   * - 0.496
     - ``u_update0.memory_word[32]``
     - ``u_update0.result_word[36]``
     - -0.232
     - 35
   * - 0.603
     - ``u_update0.memory_word[32]``
     - ``u_update0.result_word[55]``
     - -0.235
     - 37
   * - 0.609
     - ``u_update0.memory_word[32]``
     - ``u_update0.result_word[50]``
     - -0.234
     - 36
   * - 0.613
     - ``u_update0.memory_word[32]``
     - ``u_update0.result_word[60]``
     - -0.234
     - 37

All five start at the lowest bit of the latency sum in the memory word of
update unit 0, in the profile 0 group, and pass the forwarding multiplexer and
the sum's adder into the result register. Both registers sit in channel 0
(x = 225 to 305 um) between the unit's first two SRAMs. The memory word's
``sdfrbpq_1`` drives 388 um of wire, and on the worst path a ``buf_1`` in the
south band at (567, 317) and an ``inv_1`` back in the channel take the sum's
carry out to the band and back, so that a path which ends 16 um from its start
has 2 mm of wire:

.. code-block:: text

   | 1 | 0.387 | u_update0.memory_word[32]$_DFF_PP0_/Q | u_update0.result_word[39]$_DFF_PP0_/D | 9.310 | 9.697 | -0.233 | 15 |
   1. 1.000 cell _31620_ (sg13g2_inv_1), 474 um; 0.899 cell u_update0.memory_word[32]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 388 um; 0.875 cell rebuffer14425 (sg13g2_buf_1), 385 um
      from (281, 448) to (282, 463) um, 2031 um of wire along the path

The other four take the full carry chain instead, 35 to 37 stages with the
same three largest steps near their start:

.. code-block:: text

   | 2 | 0.496 | u_update0.memory_word[32]$_DFF_PP0_/Q | u_update0.result_word[36]$_DFF_PP0_/D | 9.083 | 9.579 | -0.232 | 35 |
   2. 0.899 cell u_update0.memory_word[32]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 388 um; 0.682 cell _31465_ (sg13g2_nand2_1), 6 um; 0.603 cell _31466_ (sg13g2_nand2_1), 3 um
      from (281, 448) to (559, 308) um, 1877 um of wire along the path

The first path is limited by weak cells on long wire, since its three largest
steps take 2.77 ns, and upsizing those three cells is the cheapest margin.
Paths 2 to 5 are limited by the carry chain's depth behind the same weak
register output, so a stronger memory word register buys margin on all five,
and a faster adder structure from synthesis would buy the rest. Keeping the
adder's cells in channel 0, the least filled region at placement (50.2%), would
remove the excursion into the band.

SRAMs, the add-and-forward loop and the rule compare
----------------------------------------------------

.. list-table:: Worst setup slack in ns of the paths through each structure
   :header-rows: 1

   * - structure
     - worst path
     - slow
     - fast
     - run 9, slow
   * - SRAM input
     - ``u_update0.walk_busy`` to ``u_update0.u_sram1`` B_DIN[3]
     - 2.369
     - 5.664
     - 2.862
   * - SRAM output
     - ``u_tracker.u_sram_time`` A_CLK, A_DOUT[14], to ``u_tracker.stored_time[14]``
     - 0.805
     - 5.215
     - 1.059
   * - into the add-and-forward result
     - ``u_update0.memory_word[32]`` to ``u_update0.result_word[39]``
     - 0.387
     - 5.045
     - 1.118
   * - around the add-and-forward loop
     - ``u_update0.result_word[32]`` to ``u_update0.result_word[39]``
     - 0.541
     - 5.093
     - 1.241
   * - rule compare
     - ``u_classifier.u_upper.vector[12]`` to ``u_classifier.u_upper.hits[27]``
     - 0.917
     - 5.200
     - 0.626

The SRAM output path is the read of the tracker's time SRAM, 6.953 ns from the
clock pin to the data output at the slow corner, with a ``buf_2`` and 204 um of
wire to the register. The SRAM clock leads that register by 0.391 ns:

.. code-block:: text

   | 1 | 0.805 | u_tracker.u_sram_time.u_macro/A_DOUT[14] | u_tracker.stored_time[14]$_DFF_PP0_/D | 8.782 | 9.587 | 0.391 | 2 |
   1. 6.953 cell u_tracker.u_sram_time.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), 137 um; 0.144 cell rebuffer22027 (sg13g2_buf_2), 67 um; 0.003 wire rebuffer22027/A, 137 um

The limit is the SRAM's clock-to-output time, which no change in the layout
shortens, so this path holds the period near 7.2 ns. More lead on the SRAM
clock branches would buy margin, and the SRAM inputs can pay for it, since
every one of them has at least 2.369 ns of setup slack.

That worst SRAM input path is the write data multiplexer of update unit 0,
selected by the walk's busy flag, against an SRAM clock that leads the flag's
register by 0.837 ns. Near its end a ``nor2_1`` drives 372 um of wire:

.. code-block:: text

   | 1 | 2.369 | u_update0.walk_busy$_DFF_PP1_/Q | u_update0.u_sram1.u_macro/B_DIN[3] | 7.696 | 10.060 | -0.837 | 10 |
   1. 1.735 cell _25124_ (sg13g2_nor2_1), 372 um; 0.698 cell u_update0.walk_busy$_DFF_PP1_ (sg13g2_sdfrbpq_2), 42 um; 0.534 cell _25045_ (sg13g2_nand2b_1), 42 um

The limit is that weak gate and the SRAM clock's lead, and upsizing the gate
buys margin. It limits the period only below about 5.6 ns.

The worst path into the add-and-forward result is the worst setup path of the
layout, described above. Around the loop proper the result register's own bit
feeds the forwarding multiplexer and meets the same ``buf_1`` and ``inv_1``:

.. code-block:: text

   | 1 | 0.541 | u_update0.result_word[32]$_DFF_PP0_/Q | u_update0.result_word[39]$_DFF_PP0_/D | 9.156 | 9.697 | -0.233 | 15 |
   1. 1.000 cell _31620_ (sg13g2_inv_1), 474 um; 0.875 cell rebuffer14425 (sg13g2_buf_1), 385 um; 0.838 cell u_update0.result_word[32]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 373 um

The limit is the load on the result register, which also feeds the SRAM write
data, the history and the response bus, and the weak cells after it. Upsizing
the register and those two cells is the change inside the layout. A copy of
the result register that feeds the forwarding multiplexer alone would keep the
loop local, but it is an RTL change and needs a reason under the freeze.

The rule compare runs from a bit of the upper half's field vector copy, at the
east edge of the center region, to a hit register 198 um west of it, over
2.3 mm of wire:

.. code-block:: text

   | 1 | 0.917 | u_classifier.u_upper.vector[12]$_DFF_PP0_/Q | u_classifier.u_upper.hits[27]$_DFF_PP0_/D | 8.602 | 9.519 | -0.224 | 14 |
   1. 1.159 cell _41268_ (sg13g2_nand4_1), 370 um; 0.738 cell _41269_ (sg13g2_nor2_1), 159 um; 0.732 cell _41271_ (sg13g2_nor4_1), 117 um
      from (2953, 463) to (2755, 463) um, 2328 um of wire along the path

The vector bit reaches the rule's compare through seven buffers and inverters
of its fanout tree, which take 2.0 ns, and the 64-bit reduction then drives
370 um from a ``nand4_1``. The limit is the fanout of each vector bit to the
half's 36 rules over their span. Stronger cells in the reduction would buy margin
first, and a vector copy placed in the middle of its half's rules would shorten
the tree.

Hold
----

.. list-table:: Five worst hold paths, func
   :header-rows: 1

   * - corner
     - slack
     - startpoint
     - endpoint
     - skew
   * - slow
     - 0.197
     - ``u_update1.result_word[120]``
     - ``u_update1.u_sram3`` B_DIN[24]
     - -0.424
   * - slow
     - 0.209
     - ``u_update1.result_word[116]``
     - ``u_update1.u_sram3`` B_DIN[20]
     - -0.431
   * - slow
     - 0.215
     - ``u_update1.result_word[119]``
     - ``u_update1.u_sram3`` B_DIN[23]
     - -0.429
   * - slow
     - 0.222
     - ``u_update1.result_word[117]``
     - ``u_update1.u_sram3`` B_DIN[21]
     - -0.429
   * - slow
     - 0.235
     - ``u_update1.result_word[89]``
     - ``u_update1.u_sram2`` B_DIN[25]
     - -0.426
   * - fast
     - 0.085
     - ``u_classifier.u_upper.g_rule[0].zeros[29]``
     - ``u_classifier.u_upper.g_rule[12].zeros[26]`` (SCD)
     - 0.164
   * - fast
     - 0.086
     - ``u_classifier.u_upper.g_rule[26].ones[22]``
     - ``u_classifier.u_upper.g_rule[18].ones[22]`` (SCD)
     - 0.143
   * - fast
     - 0.087
     - ``u_classifier.u_lower.g_rule[35].zeros[5]``
     - ``u_classifier.u_lower.g_rule[26].zeros[5]`` (SCD)
     - 0.158
   * - fast
     - 0.087
     - ``u_classifier.u_upper.g_rule[26].ones[18]``
     - ``u_classifier.u_upper.g_rule[18].ones[17]`` (SCD)
     - 0.140
   * - fast
     - 0.088
     - ``u_classifier.u_lower.g_rule[7].ones[60]``
     - ``u_classifier.u_lower.g_rule[5].ones[60]`` (SCD)
     - 0.153

At the slow corner the five worst hold paths all carry update unit 1's result
register into the write data of its SRAMs, through the ``and2_1`` that clears
the word, over 79 to 134 um:

.. code-block:: text

   | 1 | 0.197 | u_update1.result_word[120]$_DFF_PP0_/Q | u_update1.u_sram3.u_macro/B_DIN[24] | 2.672 | 2.475 | -0.424 | 2 |
   1. 0.374 cell u_update1.result_word[120]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 17 um; 0.245 cell _24828_ (sg13g2_and2_1), 81 um; 0.002 wire u_update1.u_sram3.u_macro/B_DIN[24], 81 um

Each is limited by the SRAM's hold time on its write data, 0.876 ns at the slow
corner, of which the SRAM clock's lead of about 0.43 ns pays half. Hold does
not depend on the period, so a faster grade leaves these paths as they are.
Note that less lead on the SRAM clocks would cost them slack one for one,
while more lead, which the SRAM read would welcome, adds to it.

At the fast corner the five worst are scan hops between rule registers, 5 to
19 um of wire with the launching flop's clock to output as the only stage, and
the capturing register's clock 0.140 to 0.164 ns later:

.. code-block:: text

   | 1 | 0.085 | u_classifier.u_upper.g_rule[0].zeros[29]$_DFF_PP0_/Q | u_classifier.u_upper.g_rule[12].zeros[26]$_DFF_PP0_/SCD | 1.082 | 0.997 | 0.164 | 1 |
   1. 0.133 cell u_classifier.u_upper.g_rule[0].zeros[29]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 5 um; 0.001 wire u_classifier.u_upper.g_rule[12].zeros[26]$_DFF_PP0_/SCD, 5 um

The limit is clock skew between the trees of the rule clock gates on one scan
hop. A faster grade leaves these paths as they are too. If more hold margin
were wanted, a delay cell on SCD costs nothing that matters, since shift setup
has over 25 ns, and chains stitched within one gate's registers would remove
most of the skew.

Scan shift
----------

.. code-block:: text

   | 1 | 25.720 | u_dn_capture.first_data[46]$_DFF_PP0_/Q | scan_out[14] | 7.161 | 32.880 | -0.401 | 4 |
   1. 1.576 cell rebuffer17012 (sg13g2_dlygate4sd3_1), 792 um; 0.735 cell load_slew15990 (sg13g2_buf_4), 1727 um; 0.720 cell u_dn_capture.first_data[46]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 927 um
      from (395, 9) to (2906, 1028) um, 3527 um of wire along the path

The worst shift setup path is the tail of chain 14, from its last register by
the downstream port to its pin at mid-north over 3.5 mm, with a delay cell of
1.576 ns on the way. The limit is that distance against the tester's 10 ns
output budget, and at 25.72 ns of slack the shift clock could run at about
15 ns before this path limits it.

.. code-block:: text

   | 1 | 0.085 | u_up_fifo.storage_entry[7].word[5]$_DFF_P_/Q | u_up_fifo.output_record[5]$_DFF_PP0_/D | 1.316 | 1.231 | 0.175 | 3 |
   1. 0.129 cell u_up_fifo.storage_entry[7].word[5]$_DFF_P_ (sg13g2_sdfrbpq_1), 7 um; 0.034 cell _43547_ (sg13g2_a22oi_1), 3 um; 0.028 cell _43550_ (sg13g2_nand4_1), 4 um
      from (4544, 70) to (4537, 62) um, 14 um of wire along the path

The worst shift hold path, at the fast corner, runs from an upstream FIFO word
through the read multiplexer to the output register, now 14 um away inside the
port's fence. In shift the words and the output register share ``scan_clk``,
while in func this crossing has no hold check. The limit is the 0.175 ns of
skew inside the port's tree on a path of three short stages. The check falls
on a D pin that a flop with ``scan_en`` high does not load, so an exception
for those D pins in shift, once shown to be true, would remove it. At the slow
corner the worst shift hold path is the func one into the SRAM write data,
since ``scan_clk`` reaches every register through the same trees.

Before and after
----------------

.. list-table:: Slack in ns, run 9 against run 18
   :header-rows: 1

   * - figure
     - run 9
     - run 18
   * - worst setup, func, slow
     - 0.217 (``u_dn_fifo.output_record[76]``)
     - 0.387 (``u_update0.result_word[39]``)
   * - downstream FIFO output register, setup, slow
     - 0.217
     - 1.271
   * - upstream FIFO output register, setup, slow
     - 0.526
     - 0.900
   * - worst hold, fast
     - 0.055
     - 0.085
   * - worst hold, slow
     - 0.202
     - 0.197

In run 9 placement put the downstream FIFO's 128 output registers near the
merge, up to 3.3 mm from the read multiplexer in the west fence. Commit
6047ed0 put each FIFO's output register into its port's fence and built every
gated group wider than 400 um as a tree by location behind a strong buffer,
and bcaaaa2 drove the port mux selects through buffer chains and gave those
trees strong leaves (see :doc:`06-port-reset`). Commit c278b97 capped the
center region at 62% and delayed the scan outputs, and 0aa946c held the host
outputs 0.8 ns behind their registers in the flow and bounded the leaf span of
the wide gated trees (see :doc:`08-release-closure`). The downstream FIFO path
gained 1.05 ns and now runs from the read pointer through 14 buffers and
inverters of its fanout to the read multiplexer. Hold at the fast corner
gained about 0.03 ns, with the skew on the worst rule scan hops down from 0.17
to 0.20 ns to 0.14 to 0.16 ns.

The add-and-forward result lost 0.73 ns against run 9's worst of 1.118 ns, so
that update unit 0 now sets the worst setup path. The RTL is the same in both
runs and none of the layout changes was aimed at the update units, but run 9's
reading does not give their placement, so the cause is not established here.

For a faster grade
------------------

At the slow corner this layout allows a period of 7.61 ns. The update unit 0
cone gains most from cell sizing, since three weak cells on its worst path
take 2.77 ns. The SRAM read follows and holds the period near 7.2 ns unless
the SRAM clocks lead by more, and then the upstream FIFO output register
(0.900 ns) and the rule compare (0.917 ns). The host output budget of 3.6 ns is
fixed in the constraints, and its worst path, ``host_out_data[62]``, has
0.979 ns at the slow corner with a delay cell of 0.755 ns in it, so a period
below about 7.0 ns would also need a new budget or less hold delay on the host
outputs.

Not checked here: the typical corner, where the script was not run (sign-off
gives +2.286 ns setup and +0.127 ns hold in func). The FIFO output register
paths, the fanout tree of the rule compare, the SRAM's hold time, the host
output path, the unannotated drivers and the locations of single cells come
from queries beside the script that read the layout in the same way. Region
bounds and fill come from the placement report. The script's stop on a section
without paths was not exercised on this layout, and no case for it is kept in
``tests/cases``.
