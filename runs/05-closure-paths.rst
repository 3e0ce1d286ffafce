Critical paths of the release layout
====================================

The release 1.2 layout, runs 40 and 42, was built at commit 91d267b and has
+0.727 ns of setup slack in func at the slow corner and +0.061 ns of hold
slack in func at the fast corner. This record reads its critical paths as
they stand, with what limits each one and what would buy margin if a faster
grade were asked for. Run 30's figures, from the layout of release 1.1
(commit b6a9e63), are kept beside them, and the comparison is given at the
end.

.. image:: ../doc/images/placement.png

Placement density of run 42's layout (release 1.2), drawn from the placement
report's 50 um density bins (blue empty to red 90% and over, grey macros and
halos).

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
``report.json`` names the DEF's hash. ``PATHS_SIGNOFF`` gives the folder of
that sign-off run, which is ``build/signoff/ste`` unless you set it. The
reports were taken on the final DEF of runs 40 and 42 (sha256
6c4ea218cf55e3e5...) with the parasitics of run 40's sign-off run, whose
``report.json`` names that hash. Run 42 rebuilt the DEF byte for byte, and
the reports taken again with its parasitics are the same line for line. The script reads the
constraints as sign-off does (``SIGNOFF_MODE`` and the corner set, clocks
propagated, on-chip variation, and the parasitics read again after the
constraints) and writes ``reports/paths_<mode>_<corner>.rpt`` in the build
folder. Each section must find its paths, and a section that finds none stops
the script with an error. Every section of the four reports found its paths.

In the reports, skew is the capture clock's arrival at its pin less the launch
clock's, before pessimism removal, so a positive skew helps setup and costs
hold. Locations are in um from the die's origin. The parasitics leave 432
drivers unannotated, which is the number of data outputs on the SRAMs' write
ports (``B_DOUT``). In the DEF each of those 432 nets has the SRAM pin alone,
so no path runs through them.

Agreement with sign-off
-----------------------

.. list-table:: Worst slack in ns, sign-off's ``report.json`` against the script
   :header-rows: 1

   * - check
     - sign-off, run 40
     - ``flow/paths.tcl``, run 40
     - sign-off, run 30
   * - setup, func, slow (``setup_slack_ns``)
     - 0.727097
     - 0.7271
     - 0.893478
   * - hold, func, slow
     - 0.195222
     - 0.1952
     - 0.237704
   * - setup, func, fast
     - 2.91342
     - 2.913
     - 2.943234
   * - hold, func, fast (``hold_slack_ns``)
     - 0.060594
     - 0.0606
     - 0.063477
   * - setup, shift, slow
     - 26.137339
     - 26.14
     - 25.83031
   * - hold, shift, slow
     - 0.19551
     - 0.1955
     - 0.238087
   * - setup, shift, fast
     - 28.32032
     - 28.32
     - 28.252259
   * - hold, shift, fast
     - 0.060608
     - 0.0606
     - 0.056048

The timer's path listing gives four significant figures, so slacks above
10 ns read to 10 ps, and within that every figure agrees. Every worst path
ends at the endpoint that sign-off names for it. The worst setup path in func
at the fast corner is a host output (``host_out_data[55]``), as sign-off's
output check gives it, and at the slow corner the same output is the third of
the five worst (0.820 ns, against 0.8201 ns from sign-off's output check).
Note that ``hold_slack_ns`` now comes from func, on the write data of an SRAM
in update unit 2. Shift at the fast corner has its worst hold on the same
path, 0.014 ps higher. In run 30 it came from shift, on a crossing inside the
downstream FIFO.

Setup at the slow corner
------------------------

.. list-table:: Five worst setup paths, func, slow, release 1.2
   :header-rows: 1

   * - slack
     - startpoint
     - endpoint
     - skew
     - stages
   * - 0.727
     - ``u_classifier.u_lower.vector[15]``
     - ``u_classifier.u_lower.hits[3]``
     - -0.228
     - 15
   * - 0.763
     - ``u_classifier.u_lower.vector[3]``
     - ``u_classifier.u_lower.hits[0]``
     - -0.226
     - 16
   * - 0.820
     - ``u_command.out_data[55]``
     - ``host_out_data[55]``
     - 0.020
     - 5
   * - 0.851
     - ``u_classifier.u_lower.vector[2]``
     - ``u_classifier.u_lower.hits[24]``
     - -0.226
     - 15
   * - 0.883
     - ``u_classifier.u_lower.vector[8]``
     - ``u_classifier.u_lower.hits[6]``
     - -0.243
     - 17

Four of the five are rule compares in the lower half. Each runs from a bit of
the half's field vector copy, near x 2950 um, to a hit register 0.9 to 1.2 mm
west of it, over 1.9 to 3.3 mm of wire. The vector bit passes the buffers and
inverters of its fanout tree and then the AND tree of one rule, whose
``nand4_1`` cells take 0.945 to 1.288 ns with 203 to 313 um to their next
pin. The worst path adds a ``nor4_1`` of 1.406 ns:

.. code-block:: text

   | 1 | 0.727 | u_classifier.u_lower.vector[15]$_DFF_PP0_/Q | u_classifier.u_lower.hits[3]$_DFF_PP0_/D | 8.854 | 9.581 | -0.228 | 15 |
   1. 1.406 cell _35184_ (sg13g2_nor4_1), 146 um; 1.093 cell _35183_ (sg13g2_nand4_1), 313 um; 0.593 cell rebuffer8130 (sg13g2_buf_2), 894 um
      from (2953, 276) to (1766, 197) um, 2449 um of wire along the path

Its other twelve stages, the vector register's output among them, take at
most 0.593 ns each. The limit is the drive-1 gates of the AND tree on long
wires, after a fanout tree that spreads the vector bit along the rule store.
The kit has the ``nand3`` and ``nand4`` in drive 1 only, while the ``nor4``
comes in drive 2 as well. A ``nor4_2`` in place of the ``nor4_1`` on paths 1
and 4, a buffer after each ``nand4_1`` that drives a long wire, or hit
registers placed nearer their rules would buy margin. Buffering every wire
over 300 um in repair was tried in run 41 and took the flow to -0.338 ns (see
:doc:`12-power`, section Layout), so such a change must pick its nets. The
hit registers' clock arrives 0.226 to 0.243 ns before the vector registers',
and a later one would help as well if the priority select after the hits can
pay for it, which these reports do not show.

The host output runs from its register at (1147, 310), 1.2 mm west and 0.7 mm
south of the pin, through two delay cells:

.. code-block:: text

   | 3 | 0.820 | u_command.out_data[55]$_DFFE_PP0P_/Q | host_out_data[55] | 5.738 | 6.559 | 0.020 | 5 |
   3. 1.064 cell rebuffer136 (sg13g2_dlygate4sd3_1), 362 um; 1.042 cell rebuffer13338 (sg13g2_dlygate4sd3_1), 353 um; 0.473 cell rebuffer14362 (sg13g2_buf_2), 1122 um
      from (1147, 310) to (2346, 1028) um, 1921 um of wire along the path

The flow holds every host output at least 0.8 ns behind its register's clock
pin (a minimum delay in ``constraints/func.sdc`` that applies to the flow
alone). The two delay cells give 0.801 ns of it at the fast corner and
2.106 ns at the slow one. The limit is that padding, which grows 2.6 times
from the fast corner to the slow, together with the distance to the pin. A
register placed at the host pins would save most of the 1.9 mm of wire and
the ``buf_2`` with 1122 um to its next pin (0.473 ns).

SRAMs, the add-and-forward loop and the rule compare
----------------------------------------------------

.. list-table:: Worst setup slack in ns of the paths through each structure
   :header-rows: 1

   * - structure
     - worst path at the slow corner, release 1.2
     - slow
     - fast
     - run 30, slow
   * - SRAM input
     - ``u_merge.slot_command_reg`` to ``u_tracker.u_sram_id`` B_MEN
     - 2.791
     - 5.858
     - 2.820
   * - SRAM output
     - ``u_update2.u_sram2`` A_CLK, A_DOUT[0], to ``u_update2.memory_word[64]``
     - 0.908
     - 5.256
     - 0.893
   * - into the add-and-forward result
     - ``u_update1.select_latency_history2`` to ``u_update1.result_word[43]``
     - 1.725
     - 5.365
     - 1.697
   * - around the add-and-forward loop
     - ``u_update2.result_word[17]`` to ``u_update2.result_word[19]``
     - 2.108
     - 5.592
     - 2.395
   * - rule compare
     - ``u_classifier.u_lower.vector[15]`` to ``u_classifier.u_lower.hits[3]``
     - 0.727
     - 5.167
     - 1.171

The fast column gives the worst path of each structure at the fast corner,
which is another path than the slow one except for the SRAM input and output.
The rule compare's worst path is the worst setup path of the layout,
described above.

The SRAM reads no longer set the worst path. The worst one is 46 um long and
has the SRAM's clock-to-output time as its only stage:

.. code-block:: text

   | 1 | 0.908 | u_update2.u_sram2.u_macro/A_DOUT[0] | u_update2.memory_word[64]$_DFF_PP0_/D | 8.747 | 9.655 | 0.316 | 1 |
   1. 6.922 cell u_update2.u_sram2.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), 46 um; 0.001 wire u_update2.memory_word[64]$_DFF_PP0_/D, 46 um
      from (4301, 359) to (4313, 393) um, 46 um of wire along the path

No placement or sizing shortens the 6.922 ns, so more lead on the SRAM clock
is what would buy margin here. The clock tree stage brings each unit's SRAM
branch to a lead of 0.5 ns over the registers around it (``sram_lead`` in
``flow/cts.tcl``) and puts a delay cell at the head of a branch that leads by
more. Against this register the SRAM clock leads by 0.316 ns.

The worst SRAM input path carries the merge's ``slot_command_reg`` to the
write enable (``B_MEN``) of the tracker's ID SRAM, against an SRAM clock that
leads the register by 0.842 ns:

.. code-block:: text

   | 1 | 2.791 | u_merge.slot_command_reg$_DFF_PP0_/Q | u_tracker.u_sram_id.u_macro/B_MEN | 6.145 | 8.936 | -0.842 | 13 |
   1. 0.866 cell _25606_ (sg13g2_nor3_2), 384 um; 0.542 cell rebuffer8822 (sg13g2_buf_4), 177 um; 0.430 cell u_merge.slot_command_reg$_DFF_PP0_ (sg13g2_sdfrbpq_2), 67 um
      from (3173, 162) to (3291, 809) um, 1128 um of wire along the path

It has 13 stages on 1.1 mm of wire, and no step but the ``nor3_2`` takes
more than 0.542 ns. The limit is that depth together with the SRAM clock's
lead. It limits the period only below about 5.2 ns, and its margin is what
pays for more lead on the SRAM clocks.

The worst path into the add-and-forward result runs from the latency half's
select of the second history word in unit 1 to bit 11 of the latency sum
(``result_word[43]``):

.. code-block:: text

   | 1 | 1.725 | u_update1.select_latency_history2$_DFF_PP0_/Q | u_update1.result_word[43]$_DFF_PP0_/D | 8.008 | 9.734 | -0.242 | 33 |
   1. 0.436 cell u_update1.select_latency_history2$_DFF_PP0_ (sg13g2_sdfrbpq_1), 55 um; 0.386 cell _29510_ (sg13g2_a21o_2), 319 um; 0.329 cell rebuffer13967 (sg13g2_buf_2), 86 um
      from (1386, 631) to (1389, 544) um, 1436 um of wire along the path

The select drives all 64 bits of the latency half's forwarding multiplexer,
and the forwarded sum then passes the 32-bit adder and its saturation. The two
registers lie 90 um apart, but the path takes 1,436 um of wire through the
select's fanout. No step takes more than 0.436 ns, so the path is limited by
its depth of 33 stages. A faster adder structure from synthesis or a copy of
the select in each channel would buy margin, but that is an RTL change. The
select register is a drive-1 flop at the root of its tree, and the
``sdfrbpq_2`` would take a little off its 0.436 ns.

Around the loop proper, the worst path runs from bit 1 to bit 3 of unit 2's
latency minimum, through the compare of the clamped latency with the
forwarded minimum:

.. code-block:: text

   | 1 | 2.108 | u_update2.result_word[17]$_DFF_PP0_/Q | u_update2.result_word[19]$_DFF_PP0_/D | 7.694 | 9.803 | -0.248 | 25 |
   1. 0.883 cell u_update2.result_word[17]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 262 um; 0.692 cell _30285_ (sg13g2_nand3_1), 267 um; 0.331 cell _30282_ (sg13g2_a21oi_1), 26 um
      from (3757, 389) to (3798, 344) um, 955 um of wire along the path

The result register's own output is the largest step (0.883 ns, with 262 um
to its next pin), and it drives the forwarding multiplexers, the gates that
clear the write data and the response word. A ``nand3_1`` with 267 um to its
next pin takes 0.692 ns, and no other cell takes more than 0.331 ns. The kit
has the ``nand3`` in drive 1 only, so a buffer on its output would buy
margin. At the fast corner the loop's worst path
runs from bit 3 to bit 2 of unit 0's latency sum (``result_word[35]`` to
``[34]``), which meet only through the carry out that saturates the sum. With
2.1 ns of slack the loop limits no grade before the rule compare and the SRAM
reads do.

Hold
----

.. list-table:: Five worst hold paths, func, release 1.2
   :header-rows: 1

   * - corner
     - slack
     - startpoint
     - endpoint
     - skew
   * - slow
     - 0.195
     - ``u_update1.result_word[118]``
     - ``u_update1.u_sram3`` B_DIN[22]
     - -0.366
   * - slow
     - 0.218
     - ``u_update1.result_word[122]``
     - ``u_update1.u_sram3`` B_DIN[26]
     - -0.366
   * - slow
     - 0.227
     - ``u_update1.result_word[115]``
     - ``u_update1.u_sram3`` B_DIN[19]
     - -0.380
   * - slow
     - 0.233
     - ``u_update1.result_word[93]``
     - ``u_update1.u_sram2`` B_DIN[29]
     - -0.370
   * - slow
     - 0.236
     - ``u_update2.result_word[112]``
     - ``u_update2.u_sram3`` B_DIN[16]
     - -0.327
   * - fast
     - 0.061
     - ``u_update2.result_word[112]``
     - ``u_update2.u_sram3`` B_DIN[16]
     - -0.124
   * - fast
     - 0.072
     - ``u_update1.result_word[118]``
     - ``u_update1.u_sram3`` B_DIN[22]
     - -0.164
   * - fast
     - 0.081
     - ``u_update1.result_word[122]``
     - ``u_update1.u_sram3`` B_DIN[26]
     - -0.164
   * - fast
     - 0.083
     - ``u_update1.result_word[115]``
     - ``u_update1.u_sram3`` B_DIN[19]
     - -0.169
   * - fast
     - 0.084
     - ``u_update2.result_word[86]``
     - ``u_update2.u_sram2`` B_DIN[22]
     - -0.122

At both corners the five worst hold paths carry a result register into the
write data of SRAM 2 or 3 of its unit, in units 1 and 2. Each passes only the
``and2_1`` or ``and2_2`` that clears the word, over 65 to 246 um of wire. The
worst at the slow corner has the same endpoint as in run 30:

.. code-block:: text

   | 1 | 0.195 | u_update1.result_word[118]$_DFF_PP0_/Q | u_update1.u_sram3.u_macro/B_DIN[22] | 2.813 | 2.618 | -0.366 | 2 |
   1. 0.460 cell u_update1.result_word[118]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 17 um; 0.245 cell _24970_ (sg13g2_and2_1), 62 um; 0.002 wire _24970_/B, 17 um
      from (1948, 896) to (1962, 857) um, 79 um of wire along the path

The worst at the fast corner, and of the layout, is in unit 2:

.. code-block:: text

   | 1 | 0.061 | u_update2.result_word[112]$_DFF_PP0_/Q | u_update2.u_sram3.u_macro/B_DIN[16] | 1.266 | 1.205 | -0.124 | 2 |
   1. 0.216 cell u_update2.result_word[112]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 42 um; 0.101 cell _25195_ (sg13g2_and2_2), 102 um; 0.002 wire _25195_/B, 42 um
      from (4342, 847) to (4391, 751) um, 144 um of wire along the path

Each is limited by the SRAM's hold time on its write data, of which the SRAM
clock's lead over the result register (0.327 to 0.380 ns at the slow corner,
0.122 to 0.169 ns at the fast) pays a part. None of the ten has a delay cell.
Hold does not depend on the period, so a faster grade leaves these paths as
they are. A delay cell at the SRAM pin, of the kind that the clock tree stage
adds to the SRAM inputs it finds short of hold, would buy margin without
touching the loop. Note that less lead on the SRAM clocks would cost these
paths slack one for one, while more lead, which the SRAM reads would welcome,
adds to it.

The scan hops between rule registers and the synchronizer stages that set
hold at the fast corner in run 30 (0.063 to 0.070 ns) no longer appear among
the five worst, so every hold endpoint outside the table has at least
0.084 ns in func at the fast corner.

Scan shift
----------

.. code-block:: text

   | 1 | 26.140 | u_classifier.u_lower.g_rule[1].ones[37]$_DFF_PP0_/Q | scan_out[3] | 6.739 | 32.880 | -0.049 | 6 |
   1. 1.231 cell load_slew14125 (sg13g2_dlygate4sd1_1), 1535 um; 0.998 cell hold23386 (sg13g2_dlygate4sd3_1), 10 um; 0.547 cell u_classifier.u_lower.g_rule[1].ones[37]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 312 um
      from (1835, 26) to (2914, 1028) um, 2101 um of wire along the path

The worst shift setup path at the slow corner is still the tail of chain 3,
now from a register of the lower rules at the south edge to its pin at
mid-north over 2.1 mm, with two delay cells of 1.231 and 0.998 ns on the way.
The limit is that distance against the tester's 10 ns output budget, and at
26.14 ns of slack the shift clock could run at about 13.9 ns before this path
limits it. At the fast corner the worst is the tail of chain 0, from the
downstream FIFO's ``output_record[3]`` at the west end to ``scan_out[0]``
over 3.4 mm (28.32 ns). There the 1,694 um wire into ``load_slew14126`` takes
0.276 ns, close to the path's two delay cells (0.323 and 0.269 ns).

.. code-block:: text

   | 1 | 0.061 | u_update2.result_word[112]$_DFF_PP0_/Q | u_update2.u_sram3.u_macro/B_DIN[16] | 1.478 | 1.417 | -0.102 | 2 |
   1. 0.216 cell u_update2.result_word[112]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 42 um; 0.101 cell _25195_ (sg13g2_and2_2), 102 um; 0.002 wire _25195_/B, 42 um
      from (4342, 847) to (4391, 751) um, 144 um of wire along the path

At both corners the worst shift hold path is the func one into the SRAM write
data (0.1955 ns at the slow corner, 0.0606 ns at the fast), since
``scan_clk`` reaches every register through the same trees. The FIFO crossing
that set shift hold in run 30 (0.056 ns, from
``u_dn_fifo.storage_entry[2].word[96]`` to ``u_dn_fifo.output_record[96]``)
now has at least 0.0606 ns. Its own slack was not reported.

Before and after
----------------

.. list-table:: Slack in ns at the slow corner unless noted, run 30 against release 1.2
   :header-rows: 1

   * - figure
     - run 30
     - runs 40 and 42
   * - worst setup, func
     - 0.893 (``u_update1.memory_word[51]``)
     - 0.727 (``u_classifier.u_lower.hits[3]``)
   * - rule compare
     - 1.171
     - 0.727
   * - host output
     - 1.046 (``host_out_data[45]``)
     - 0.820 (``host_out_data[55]``)
   * - SRAM output
     - 0.893
     - 0.908
   * - into the add-and-forward result
     - 1.697
     - 1.725
   * - around the add-and-forward loop
     - 2.395
     - 2.108
   * - SRAM input
     - 2.820
     - 2.791
   * - worst setup, shift
     - 25.83
     - 26.14
   * - worst hold, fast
     - 0.056 (shift, downstream FIFO)
     - 0.061 (func and shift, SRAM write data)
   * - worst hold, slow
     - 0.238
     - 0.195

The RTL changed for power (see :doc:`12-power`). The rule flops' value and
mask data are held at zero outside rule writes (32335dc). The counter word is
now read and written in a count half and a latency half, each with its own
forwarding selects, and for this the bin compares moved to C8 and the latency
clamp is formed at C10 (78489de). The flow changed twice. It sets Via1 to Via4
to the kit technology LEF's 20 ohms a cut in place of the platform's 2
(34780a6), and it repairs setup with 0.6 ns to spare on the global routes
(91d267b).

Setup is now bound by the rule compare, which lost 0.444 ns, and no longer by
the SRAM reads, which gained 0.015 ns. The worst setup path is 0.166 ns below
release 1.1's +0.893 ns, and that shortfall is an open item of the release.
The host output lost 0.226 ns and now ranks third. The loop lost 0.287 ns,
and its worst path now closes through the latency minimum, while the path
into the result gained 0.028 ns. Hold at the fast corner rose to +0.061 ns
from +0.056 ns, and its worst path moved from the FIFO crossing in shift to
the SRAM write data. Hold at the slow corner fell by 0.043 ns on the same
endpoint as in run 30, whose data path is now 0.059 ns faster in its two
cells (0.705 ns against 0.764 ns).

For a faster grade
------------------

At the slow corner this layout allows a period of 7.27 ns (8 ns less the
0.727 ns of the worst setup path). The rule compare sets it, and four of the
five worst are compares of the lower half within 0.156 ns of one another, so
a faster grade needs the compare structure as a whole to speed up rather than
one path. The host output follows at 0.820 ns, and below about 7.18 ns it
would need a register nearer the pins or a new budget, since the 3.6 ns is
fixed in the constraints. The SRAM reads come next (0.908 ns), and a larger
``sram_lead`` in ``flow/cts.tcl`` gives more lead to every unit at once, up to
what each group's SRAMs led by before balancing (0.72 to 1.04 ns in the clock
tree log of this layout). The SRAM inputs (2.791 ns) can pay for that, and the
write data hold paths gain from it. The add-and-forward result (1.725 ns) and
the loop (2.108 ns) follow.

Not checked here: the typical corner, where the script was not run (sign-off
of run 40 gives +2.164 ns setup, on ``host_out_data[55]``, and +0.117 ns hold
in func). The FIFO output register paths and the SRAM's hold time were not
queried on this layout (run 30 had 1.679 and 1.342 ns of setup on the
downstream and upstream FIFO output registers), and neither was the slack of
the FIFO crossing in shift. The SRAM leads before balancing come from the
clock tree log. ``make timing-paths-bad`` with
``tests/cases/paths_no_setup_path.sdc`` stopped on this layout with
``no path for setup, worst``, as it must.
