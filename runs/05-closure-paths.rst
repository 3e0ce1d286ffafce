Critical paths of the release layout
====================================

The layout of release 1.1, recorded in sign-off run 30 at commit b6a9e63,
has +0.893 ns of setup slack in func at the slow corner and +0.056 ns of hold
slack in shift at the fast corner. This record reads its critical paths as
they stand, with what limits each one and what would buy margin if a faster
grade were asked for. Run 18's figures, from the layout of release 1.0
(commit 0aa946c), are kept beside them, and the comparison is given at the
end.

.. image:: ../doc/images/placement.png

Placement density of run 30, drawn from the placement report's 50 um density bins (blue empty to red 90% and over, grey macros and halos).

The figures come from ``flow/paths.tcl``, which you run on the final layout
with:

.. code-block:: sh

   make timing-paths
   make timing-paths PATHS_RUNS="func:slow func:fast shift:slow shift:fast"

The target times func at the slow and fast corners and shift at the slow
corner unless ``PATHS_RUNS`` names others, and for this record it was run for
func and shift at the slow and fast corners. Each mode and corner is timed in
a session of its own on the final DEF, with the parasitics that a sign-off run
of that DEF extracted for the corner, and the target stops unless that run's
``report.json`` names the DEF's hash. The reports were taken on the DEF of
run 30 with the parasitics of its sign-off run, and those of run 29, whose DEF
run 30 rebuilt byte for byte, are the same line for line. The script reads the constraints as sign-off does
(``SIGNOFF_MODE`` and the corner set, clocks propagated, on-chip variation,
and the parasitics read again after the constraints) and writes
``reports/paths_<mode>_<corner>.rpt`` in the build folder. Each section must
find its paths, and a section that finds none stops the script with an error.
Every section of the four reports of run 30 found its paths.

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
     - sign-off, run 30
     - ``flow/paths.tcl``, run 30
     - sign-off, run 18
   * - setup, func, slow (``setup_slack_ns``)
     - 0.893478
     - 0.8935
     - 0.386791
   * - hold, func, slow
     - 0.237704
     - 0.2377
     - 0.196567
   * - setup, func, fast
     - 2.943234
     - 2.943
     - 3.002878
   * - hold, func, fast
     - 0.063477
     - 0.0635
     - 0.084617
   * - setup, shift, slow
     - 25.83031
     - 25.83
     - 25.723892
   * - hold, shift, slow
     - 0.238087
     - 0.2381
     - 0.196561
   * - setup, shift, fast
     - 28.252259
     - 28.25
     - 28.213027
   * - hold, shift, fast (``hold_slack_ns``)
     - 0.056048
     - 0.0561
     - 0.084593

The timer's path listing gives four significant figures, so slacks above
10 ns read to 10 ps, and within that every figure agrees. Every worst path
ends at the endpoint that sign-off names for it. The worst setup path in func
at the fast corner is a host output (``host_out_data[2]``), as sign-off's
output check gives it. Note that ``hold_slack_ns`` comes from shift, on a
crossing inside the downstream FIFO, and lies 7.4 ps below the func figure,
which is a scan hop between rule registers.

Setup at the slow corner
------------------------

.. list-table:: Five worst setup paths, func, slow, run 30
   :header-rows: 1

   * - slack
     - startpoint
     - endpoint
     - skew
     - stages
   * - 0.893
     - ``u_update1.u_sram1`` A_DOUT[19]
     - ``u_update1.memory_word[51]``
     - 0.313
     - 1
   * - 0.897
     - ``u_update2.u_sram1`` A_DOUT[29]
     - ``u_update2.memory_word[61]``
     - 0.458
     - 3
   * - 0.898
     - ``u_update1.u_sram2`` A_DOUT[19]
     - ``u_update1.memory_word[83]``
     - 0.323
     - 1
   * - 0.899
     - ``u_update1.u_sram1`` A_DOUT[21]
     - ``u_update1.memory_word[53]``
     - 0.313
     - 1
   * - 0.900
     - ``u_update1.u_sram1`` A_DOUT[22]
     - ``u_update1.memory_word[54]``
     - 0.313
     - 1

All five are SRAM reads into the memory word register of update units 1 and
2, with 6.930 to 6.938 ns from the SRAM clock to its data output at the slow
corner. Four of them go straight from the pin to a register 80 to 109 um away:

.. code-block:: text

   | 1 | 0.893 | u_update1.u_sram1.u_macro/A_DOUT[19] | u_update1.memory_word[51]$_DFF_PP0_/D | 8.707 | 9.600 | 0.313 | 1 |
   1. 6.938 cell u_update1.u_sram1.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), 109 um; 0.002 wire u_update1.memory_word[51]$_DFF_PP0_/D, 109 um
      from (1412, 794) to (1404, 895) um, 109 um of wire along the path

The second crosses 515 um to its register through two ``inv_4`` (0.129 ns),
and its SRAM clock leads the register by 0.458 ns against 0.313 ns in unit 1,
so it ends within 4 ps of the first:

.. code-block:: text

   | 2 | 0.897 | u_update2.u_sram1.u_macro/A_DOUT[29] | u_update2.memory_word[61]$_DFF_PP0_/D | 8.594 | 9.491 | 0.458 | 3 |
   2. 6.930 cell u_update2.u_sram1.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), 7 um; 0.082 cell rebuffer16528 (sg13g2_inv_4), 499 um; 0.047 cell rebuffer16527 (sg13g2_inv_4), 9 um
      from (3841, 971) to (4308, 941) um, 515 um of wire along the path

The limit is the SRAM's clock-to-output time, which no placement or sizing
shortens, so these paths hold the period near 7.1 ns. More lead on the SRAM
clock is what would buy margin. The clock tree stage brings each unit's SRAM
branch to a lead of 0.5 ns over the registers around it (``sram_lead`` in
``flow/cts.tcl``) and puts a delay cell at the head of a branch that leads by
more. Unit 1's SRAMs led their registers by 0.93 ns before balancing, so its
branch starts with a ``dlygate4sd2_1`` (``clock_pad_sram20339``) of 0.401 ns
at the slow corner. Every SRAM input has at least 2.820 ns of setup slack and
can pay for more lead, and hold into the SRAM write data gains from it.

SRAMs, the add-and-forward loop and the rule compare
----------------------------------------------------

.. list-table:: Worst setup slack in ns of the paths through each structure
   :header-rows: 1

   * - structure
     - worst path at the slow corner, run 30
     - slow
     - fast
     - run 18, slow
   * - SRAM input
     - ``u_update1.walk_busy`` to ``u_update1.u_sram1`` B_DIN[27]
     - 2.820
     - 5.764
     - 2.369
   * - SRAM output
     - ``u_update1.u_sram1`` A_CLK, A_DOUT[19], to ``u_update1.memory_word[51]``
     - 0.893
     - 5.274
     - 0.805
   * - into the add-and-forward result
     - ``u_update1.select_result`` to ``u_update1.result_word[17]``
     - 1.697
     - 5.397
     - 0.387
   * - around the add-and-forward loop
     - ``u_update2.result_word[34]`` to ``u_update2.result_word[62]``
     - 2.395
     - 5.639
     - 0.541
   * - rule compare
     - ``u_classifier.u_upper.vector[4]`` to ``u_classifier.u_upper.hits[17]``
     - 1.171
     - 5.359
     - 0.917

The fast column gives the worst path of each structure at the fast corner,
which is another path than the slow one except for the SRAM input and output.
The SRAM output path is the worst setup path of the layout, described above.

The worst SRAM input path carries the walk's busy flag of update unit 1 to the
write data of its SRAM 1, against an SRAM clock that leads the flag's register
by 0.723 ns. The flag reaches the pin over 1.7 mm through a fanout tree of 14
buffers and inverters, the ``and2_1`` that clears the word and two hold delay
cells, and no step takes more than 0.44 ns:

.. code-block:: text

   | 1 | 2.820 | u_update1.walk_busy$_DFF_PP1_/Q | u_update1.u_sram1.u_macro/B_DIN[27] | 7.480 | 10.300 | -0.723 | 19 |
   1. 0.439 cell u_update1.walk_busy$_DFF_PP1_ (sg13g2_sdfrbpq_1), 22 um; 0.433 cell rebuffer14334 (sg13g2_buf_2), 364 um; 0.377 cell rebuffer13116 (sg13g2_buf_2), 150 um
      from (1952, 706) to (1412, 946) um, 1736 um of wire along the path

The limit is the depth of the flag's fanout tree across the unit and the SRAM
clock's lead. It limits the period only below about 5.2 ns, and its margin is
what pays for more lead on the SRAM clocks.

The worst path into the add-and-forward result runs from the select register
of unit 1's forwarding multiplexer to bit 17, in the minimum latency field,
550 um west of it:

.. code-block:: text

   | 1 | 1.697 | u_update1.select_result$_DFF_PP0_/Q | u_update1.result_word[17]$_DFF_PP0_/D | 7.972 | 9.669 | -0.220 | 29 |
   1. 0.370 cell u_update1.select_result$_DFF_PP0_ (sg13g2_sdfrbpq_1), 2 um; 0.356 cell _29214_ (sg13g2_nand3_1), 95 um; 0.291 cell _28995_ (sg13g2_inv_2), 508 um
      from (1918, 532) to (1368, 351) um, 1369 um of wire along the path

The select reaches the multiplexer 1.6 ns after the clock edge at its
register, through four inverters and a buffer of its fanout. The forwarded
minimum is then compared with the new latency in a chain of 14 ``a221oi_1``
and ``nor3_1`` cells on short wires (2.3 ns), and the compare result is
buffered out to the field. No step takes more than 0.37 ns, so the path is
limited by its depth of 29 stages. A faster compare structure from synthesis
would buy margin, and a copy of the select in each channel would shorten its
tree, but that is an RTL change and needs a reason under the freeze.

Around the loop proper, the worst path runs from a bit of unit 2's latency sum
back into a higher bit of it:

.. code-block:: text

   | 1 | 2.395 | u_update2.result_word[34]$_DFF_PP0_/Q | u_update2.result_word[62]$_DFF_PP0_/D | 7.229 | 9.623 | -0.249 | 29 |
   1. 0.623 cell u_update2.result_word[34]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 29 um; 0.263 cell remap16323 (sg13g2_a21o_1), 7 um; 0.257 cell _30365_ (sg13g2_a22oi_1), 40 um
      from (3855, 321) to (3774, 971) um, 780 um of wire along the path

The result register's own output is the largest step (0.623 ns into 99 fF of
load), and after it no cell takes more than 0.27 ns. The limit is the carry
chain's depth, and with 2.4 ns of slack the loop no longer limits any grade
before the other structures do.

The rule compare runs from a bit of the upper half's field vector copy to a
hit register 1,061 um west of it, over 1.6 mm of wire:

.. code-block:: text

   | 1 | 1.171 | u_classifier.u_upper.vector[4]$_DFF_PP0_/Q | u_classifier.u_upper.hits[17]$_DFF_PP0_/D | 8.340 | 9.511 | -0.265 | 13 |
   1. 1.208 cell _40371_ (sg13g2_nor4_2), 340 um; 0.959 cell _40396_ (sg13g2_nand3_1), 155 um; 0.582 cell _40355_ (sg13g2_nand4_1), 111 um
      from (3098, 245) to (2037, 132) um, 1631 um of wire along the path

The vector bit reaches the rule's compare through seven buffers and inverters
of its fanout tree, which take 1.9 ns, and the reduction then drives 340 um
from a ``nor4_2`` and 155 um from a ``nand3_1``. The kit has the ``nand3`` and
``nand4`` in drive 1 only and the ``nor4`` up to drive 2, so sizing has little
left to give here. A buffer on the ``nor4_2`` output or a hit register placed
nearer its rule would buy margin.

Hold
----

.. list-table:: Five worst hold paths, func, run 30
   :header-rows: 1

   * - corner
     - slack
     - startpoint
     - endpoint
     - skew
   * - slow
     - 0.238
     - ``u_update1.result_word[118]``
     - ``u_update1.u_sram3`` B_DIN[22]
     - -0.322
   * - slow
     - 0.248
     - ``u_update1.result_word[115]``
     - ``u_update1.u_sram3`` B_DIN[19]
     - -0.324
   * - slow
     - 0.264
     - ``u_update1.result_word[113]``
     - ``u_update1.u_sram3`` B_DIN[17]
     - -0.332
   * - slow
     - 0.273
     - ``u_update0.result_word[122]``
     - ``u_update0.u_sram3`` B_DIN[26]
     - -0.379
   * - slow
     - 0.300
     - ``u_update2.result_word[106]``
     - ``u_update2.u_sram3`` B_DIN[10]
     - -0.443
   * - fast
     - 0.063
     - ``u_classifier.u_upper.g_rule[1].zeros[57]``
     - ``u_classifier.u_upper.g_rule[6].zeros[57]`` (SCD)
     - 0.174
   * - fast
     - 0.066
     - ``u_classifier.u_upper.g_rule[1].zeros[0]``
     - ``u_classifier.u_upper.g_rule[6].zeros[0]`` (SCD)
     - 0.171
   * - fast
     - 0.069
     - ``u_command.u_dn_overflow_sync.stage1[22]``
     - ``u_command.u_dn_overflow_sync.stage2[22]`` (SCD)
     - 0.181
   * - fast
     - 0.070
     - ``u_classifier.u_upper.g_rule[10].ones[61]``
     - ``u_classifier.u_upper.g_rule[6].ones[61]`` (SCD)
     - 0.169
   * - fast
     - 0.070
     - ``u_classifier.u_upper.g_rule[10].ones[62]``
     - ``u_classifier.u_upper.g_rule[6].ones[62]`` (SCD)
     - 0.168

At the slow corner the five worst hold paths carry a result register into the
write data of SRAM 3 of its unit, in units 1, 0 and 2, through the gate that
clears the word (an ``and2``, or in unit 0 a ``nand2b_1`` and an ``inv_2``),
over 91 to 264 um of wire:

.. code-block:: text

   | 1 | 0.238 | u_update1.result_word[118]$_DFF_PP0_/Q | u_update1.u_sram3.u_macro/B_DIN[22] | 2.841 | 2.603 | -0.322 | 2 |
   1. 0.499 cell u_update1.result_word[118]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 75 um; 0.265 cell _24826_ (sg13g2_and2_1), 36 um; 0.005 wire _24826_/B, 75 um
      from (1922, 930) to (1962, 857) um, 111 um of wire along the path

Each is limited by the SRAM's hold time on its write data, 0.880 ns at the
slow corner on the worst path, of which the SRAM clock's lead of 0.32 to
0.44 ns pays a part. Hold does not depend on the period, so a faster grade
leaves these paths as they are. Note that less lead on the SRAM clocks would
cost them slack one for one, while more lead, which the SRAM reads would
welcome, adds to it.

At the fast corner the five worst are scan hops, four between registers of the
upper rules and one between two stages of the synchronizer of the downstream
overflow count. Each has 3 to 21 um of wire with the launching flop's clock to
output as the only stage, and the capturing register's clock 0.168 to
0.181 ns later:

.. code-block:: text

   | 1 | 0.063 | u_classifier.u_upper.g_rule[1].zeros[57]$_DFF_PP0_/Q | u_classifier.u_upper.g_rule[6].zeros[57]$_DFF_PP0_/SCD | 1.100 | 1.036 | 0.174 | 1 |
   1. 0.129 cell u_classifier.u_upper.g_rule[1].zeros[57]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 5 um; 0.001 wire u_classifier.u_upper.g_rule[6].zeros[57]$_DFF_PP0_/SCD, 5 um
      from (2994, 170) to (2989, 169) um, 5 um of wire along the path

The limit is clock skew between neighbouring registers on one scan hop. A
faster grade leaves these paths as they are too. If more hold margin were
wanted, a delay cell on SCD costs nothing that matters, since shift setup has
over 25 ns, and chains stitched within one gate's registers would remove most
of the skew on the rule hops.

Scan shift
----------

.. code-block:: text

   | 1 | 25.830 | u_classifier.u_upper.g_rule[0].ones[30]$_DFF_PP0_/Q | scan_out[3] | 7.007 | 32.840 | -0.208 | 5 |
   1. 1.372 cell load_slew13725 (sg13g2_dlygate4sd1_1), 1632 um; 1.023 cell hold23821 (sg13g2_dlygate4sd3_1), 4 um; 0.678 cell u_classifier.u_upper.g_rule[0].ones[30]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 668 um
      from (1496, 7) to (2914, 1028) um, 2445 um of wire along the path

The worst shift setup path is the tail of chain 3, from its last register at
the south edge to its pin at mid-north over 2.4 mm, with two delay cells of
1.372 and 1.023 ns on the way. The limit is that distance against the tester's
10 ns output budget, and at 25.83 ns of slack the shift clock could run at
about 14.2 ns before this path limits it.

.. code-block:: text

   | 1 | 0.056 | u_dn_fifo.storage_entry[2].word[96]$_DFF_P_/Q | u_dn_fifo.output_record[96]$_DFF_PP0_/D | 1.310 | 1.254 | 0.215 | 3 |
   1. 0.129 cell u_dn_fifo.storage_entry[2].word[96]$_DFF_P_ (sg13g2_sdfrbpq_1), 2 um; 0.043 cell _44907_ (sg13g2_a22oi_1), 2 um; 0.032 cell _44908_ (sg13g2_nand4_1), 7 um
      from (385, 136) to (377, 139) um, 11 um of wire along the path

The worst shift hold path, at the fast corner, runs from a downstream FIFO word
through the read multiplexer to the output register, 11 um away inside the
port's fence. In shift the words and the output register share ``scan_clk``,
while in func this crossing has no hold check. The limit is the 0.215 ns of
skew inside the port's tree on a path of three short stages. The check falls
on a D pin that a flop with ``scan_en`` high does not load, so an exception
for those D pins in shift, once shown to be true, would remove it. At the slow
corner the worst shift hold path is the func one into the SRAM write data
(0.238 ns), since ``scan_clk`` reaches every register through the same trees.

Before and after
----------------

.. list-table:: Slack in ns at the slow corner unless noted, run 18 against run 30
   :header-rows: 1

   * - figure
     - run 18
     - run 30
   * - worst setup, func
     - 0.387 (``u_update0.result_word[39]``)
     - 0.893 (``u_update1.memory_word[51]``)
   * - into the add-and-forward result
     - 0.387
     - 1.697
   * - around the add-and-forward loop
     - 0.541
     - 2.395
   * - SRAM output
     - 0.805
     - 0.893
   * - rule compare
     - 0.917
     - 1.171
   * - downstream FIFO output register, setup
     - 1.271
     - 1.679
   * - upstream FIFO output register, setup
     - 0.900
     - 1.342
   * - worst hold, fast
     - 0.085
     - 0.056
   * - worst hold, slow
     - 0.197
     - 0.238

Three changes lie between the layouts. Commit 6181f98 insets the core from the
die by 1.44 um on the west and east, 1.68 um on the south and 2.10 um on the
north, so that every shape lies inside the outline (see :doc:`09-outline`).
Commit 6fe9efe bars ``sg13g2_buf_1`` and ``sg13g2_inv_1`` from repair and,
after each setup repair, sizes every drive-1 cell on a net of more than
200 um half perimeter to drive 2. Commit b6a9e63 holds each update unit's SRAM
word registers in the channel of their own SRAMs for the first placement.
:doc:`10-update-loop` gives the cause of run 18's loss in the update loop and
the runs that led to these two fixes.

The add-and-forward result gained 1.31 ns and the loop 1.85 ns, while the SRAM
read gained 0.09 ns, so the SRAM read now sets the worst setup path. The rule
compare and both FIFO output registers gained 0.25 to 0.44 ns. Hold at the
fast corner lost 0.029 ns. Its worst path is still a FIFO crossing in shift,
now the downstream one with 0.215 ns of skew, where run 18's was the upstream
one with 0.175 ns.

For a faster grade
------------------

At the slow corner this layout allows a period of 7.11 ns (8 ns less the
0.893 ns of the worst setup path). The SRAM reads set it, and the five worst
lie within 7 ps of one another in units 1 and 2, so a faster grade needs more
SRAM clock lead in every unit rather than a change on one path. A larger
``sram_lead`` in ``flow/cts.tcl`` gives that lead to every unit at once, up to
what each group's SRAMs led by before balancing (0.67 to 0.94 ns in run 30).
The SRAM inputs (2.820 ns) can pay for it, and the write data hold paths gain
from it. Beyond
the reads, the next limits at the slow corner are the host output (1.046 ns on
``host_out_data[45]``), the rule compare (1.171 ns), the upstream FIFO output
register (1.342 ns) and the add-and-forward result (1.697 ns). The host output
budget of 3.6 ns is fixed in the constraints, and the worst host output path
has two delay cells of 1.279 and 0.807 ns in it, so a period below about
6.95 ns would also need a new budget or less delay on the host outputs.

Not checked here: the typical corner, where the script was not run (sign-off
gives +2.280 ns setup and +0.148 ns hold in func). The FIFO output register
paths, the host output path, the SRAM's hold time, the SRAM clock branches,
the fanout trees of the SRAM input, the add-and-forward result and the rule
compare, the unannotated drivers and the location of single cells come from
queries beside the script that read the layout and the slow parasitics in the
same way, and the SRAM leads before balancing from the clock tree log. The
script's stop on a section without paths is shown by ``make timing-paths-bad``
with ``tests/cases/paths_no_setup_path.sdc``, on which it stopped with
``no path for setup, worst``.
