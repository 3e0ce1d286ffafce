Critical paths of the closed layout
===================================

The layout of ``build/s10`` at commit 28f8edf passed every timing check of
sign-off run 9, with +0.217 ns of setup slack in func at the slow corner and
+0.055 ns of hold slack at the fast corner. This record reads its critical
paths as they stand, with what limits each one and what would buy margin if a
faster grade were asked for.

The figures come from ``flow/paths.tcl``, run on the layout's DEF with the
parasitics that run 9 extracted for each corner. The script reads the
constraints as sign-off does (``SIGNOFF_MODE`` and the corner set, clocks
propagated, on-chip variation, and the parasitics read again after the
constraints), one mode and corner to a session. You can regenerate a report
with:

.. code-block:: sh

   PATHS_DEF=build/s10/7_final.def \
   PATHS_SPEF=build/signoff/s10/parasitics/slow_1p08V_125C.spef \
   PATHS_SDC=constraints/func.sdc PATHS_CORNER=slow PATHS_MODE=func \
   PATHS_REPORT=build/paths/paths_func_slow.rpt \
   openroad -no_init -no_splash -threads 1 -exit flow/paths.tcl

``PATHS_ODB`` or ``PATHS_NETLIST`` can stand in for ``PATHS_DEF``, and the
netlist gives the same times without the locations. Each section of a report
must find its paths, and a section that finds none stops the script with an
error. Constraints that put a false path on every SRAM input stopped it with
``no path for setup into an SRAM input`` and exit status 1. In the reports,
skew is the capture clock's arrival at its pin less the launch clock's, before
pessimism removal, so a positive skew helps setup and costs hold. Locations
are in um from the die's origin.

Agreement with sign-off
-----------------------

.. list-table:: Worst slack in ns, sign-off's ``report.json`` against the script
   :header-rows: 1

   * - check
     - run 9
     - ``flow/paths.tcl``
   * - setup, func, slow (``setup_slack_ns``)
     - 0.217325
     - 0.2173
   * - hold, func, slow
     - 0.202447
     - 0.2024
   * - setup, func, fast
     - 3.000318
     - 3.000
   * - hold, func, fast (``hold_slack_ns``)
     - 0.055432
     - 0.0554
   * - setup, shift, slow
     - 25.230387
     - 25.23
   * - hold, shift, slow
     - 0.202465
     - 0.2025
   * - setup, shift, fast
     - 28.123715
     - 28.12
   * - hold, shift, fast
     - 0.055441
     - 0.0554

Every worst path ends at the endpoint that sign-off names for it. The timer's
path listing gives four significant figures, so slacks above 10 ns read to
10 ps, and within that every figure agrees.

Setup at the slow corner
------------------------

.. list-table:: Five worst setup paths, func, slow
   :header-rows: 1

   * - slack
     - startpoint
     - endpoint
     - skew
     - stages
   * - 0.217
     - ``u_dn_fifo.read_pointer[3]``
     - ``u_dn_fifo.output_record[76]``
     - -0.138
     - 14
   * - 0.392
     - ``u_command.beat_data[63]``
     - ``u_command.u_beat_gate`` (GATE)
     - -1.486
     - 14
   * - 0.398
     - ``u_dn_fifo.read_pointer[3]``
     - ``u_dn_fifo.output_record[117]``
     - -0.137
     - 15
   * - 0.485
     - ``u_dn_fifo.read_pointer[3]``
     - ``u_dn_fifo.output_record[45]``
     - -0.134
     - 14
   * - 0.526
     - ``u_up_fifo.read_pointer[3]``
     - ``u_up_fifo.output_record[94]``
     - -0.414
     - 18

Three of the five run from the downstream read pointer, through the FIFO's
read multiplexer, to its output register (C1). The multiplexer sits in the
west fence (x = 0 to 481 um) and the pointer just outside it, but placement put
the 128 output registers between x = 270 and 3,714 um (median 3,196 um), near
the transport register (x = 3,137 to 3,827 um) and the merge register
(x = 3,199 to 3,932 um), east of the center region. After the multiplexer the
record crosses 3.3 mm of the south band on three stages, and those three take
3.25 ns:

.. code-block:: text

   | 1 | 0.217 | u_dn_fifo.read_pointer[3]$_DFFE_PP0P_/Q | u_dn_fifo.output_record[76]$_DFF_PP0_/D | 9.735 | 9.952 | -0.138 | 14 |
   1. 1.277 cell rebuffer10355 (sg13g2_inv_2), 1299 um; 1.112 cell rebuffer7998 (sg13g2_inv_1), 773 um; 0.862 cell rebuffer13359 (sg13g2_buf_2), 1291 um
      from (508, 97) to (3617, 308) um, 3972 um of wire along the path

The limit is wire over a long span between the west fence and the merge.
Keeping the downstream output registers beside the fence would move that span
onto the C1 to C2 hop, where the transport register takes the record with no
logic in between and has the whole cycle for it. The upstream port, whose
fence lies near the merge, has 0.526 ns on the same path and 1.3 mm of wire.

The second path ends at the enable of the beat clock gate in the command unit,
and its launching register is clocked behind that same gate. The gate's clock
pin is reached at 1.433 ns, the register 1.486 ns later, after the gate, the
padding cells that line its branch up with the ungated registers, and the local
tree. The gate's setup time adds 0.550 ns, and a ``nand4_1`` drives the enable
over 319 um:

.. code-block:: text

   | 2 | 0.392 | u_command.beat_data[63]$_DFF_PP0_/Q | u_command.u_beat_gate.u_cell/GATE | 8.419 | 8.811 | -1.486 | 14 |
   2. 1.449 cell _25461_ (sg13g2_nand4_1), 319 um; 0.814 cell u_command.beat_data[63]$_DFF_PP0_ (sg13g2_sdfrbpq_2), 81 um; 0.779 cell rebuffer8250 (sg13g2_inv_1), 718 um

The limit is clock skew at the gate. A stronger driver beside the gate is the
cheapest margin (the ``nand4_1`` alone takes 1.45 ns), and less padding on the
gated branch would give back part of the skew at the cost of gated-to-ungated
skew elsewhere.

The fifth path carries a hold delay cell in front of the upstream output
register, 1.016 ns at the slow corner:

.. code-block:: text

   | 5 | 0.526 | u_up_fifo.read_pointer[3]$_DFFE_PP0P_/Q | u_up_fifo.output_record[94]$_DFF_PP0_/D | 9.519 | 10.040 | -0.414 | 18 |
   5. 1.016 cell hold22807 (sg13g2_dlygate4sd3_1), 5 um; 0.907 cell _44083_ (sg13g2_nand4_1), 325 um; 0.467 cell u_up_fifo.read_pointer[3]$_DFFE_PP0P_ (sg13g2_sdfrbpq_2), 51 um

The cell serves the shift mode. There the FIFO words and the output register
share ``scan_clk``, and at the fast corner the hold slack from
``u_up_fifo.storage_entry[4].word[94]`` through the cell is 0.276 ns with
0.281 ns of it in the cell. In func that crossing has no hold check, and the
endpoint has 1.19 ns of hold slack at the fast corner. The shift hold is checked
on a D pin that a flop with ``scan_en`` high does not load. An exception for
those D pins in shift, once shown to be true, would let the repair drop the
cell and give this path about 1.0 ns.

Named paths
-----------

.. list-table:: Worst setup slack in ns of the paths through each structure
   :header-rows: 1

   * - structure
     - worst path
     - slow
     - fast
   * - SRAM input
     - ``u_update1.walk_busy`` to ``u_update1.u_sram1`` B_DIN[26]
     - 2.862
     - 5.816
   * - SRAM output
     - ``u_update2.u_sram3`` A_CLK, A_DOUT[0], to ``u_update2.memory_word[96]``
     - 1.059
     - 5.313
   * - into the add-and-forward result
     - ``u_update2.select_result`` to ``u_update2.result_word[61]``
     - 1.118
     - 5.112
   * - around the add-and-forward loop
     - ``u_update0.result_word[4]`` to ``u_update0.result_word[0]``
     - 1.241
     - 5.369
   * - rule compare
     - ``u_classifier.u_lower.vector[17]`` to ``u_classifier.u_lower.hits[29]``
     - 0.626
     - 5.028

The SRAM output path is the read itself, 6.930 ns from the clock pin to the
data output at the slow corner, with the memory register 62 um away. The SRAM
clock leads that register by 0.480 ns:

.. code-block:: text

   | 1 | 1.059 | u_update2.u_sram3.u_macro/A_DOUT[0] | u_update2.memory_word[96]$_DFF_PP0_/D | 9.086 | 10.150 | 0.480 | 1 |
   1. 6.930 cell u_update2.u_sram3.u_macro (RM_IHPSG13_2P_512x32_c2_bm_bist), 62 um; ...

The limit is the SRAM's clock-to-output time, which no change in the layout
shortens, so this path sets a floor near 6.9 ns for the period. More lead on
the SRAM clock branches would buy margin, and the SRAM inputs can pay for it,
since their worst path has 2.862 ns. That path is the write data multiplexer,
selected by the walk's busy flag, which drives the write data of four SRAMs
over 1.3 mm of wire, against an SRAM clock that leads the flag's register by
0.984 ns. Its limit is that lead and the flag's fanout, and it limits the
period only below about 5.1 ns.

Into the result register the worst path starts at a forwarding select and
passes 35 stages, the latency sum's adder and its saturation, with no step
above 0.42 ns:

.. code-block:: text

   | 1 | 1.118 | u_update2.select_result$_DFF_PP0_/Q | u_update2.result_word[61]$_DFF_PP0_/D | 9.253 | 10.370 | -0.297 | 35 |
   1. 0.417 cell u_update2.select_result$_DFF_PP0_ (sg13g2_sdfrbpq_2), 29 um; 0.356 cell _30350_ (sg13g2_and4_1), 18 um; 0.338 cell rebuffer3908 (sg13g2_buf_1), 63 um

The limit there is logic depth, and a faster adder structure from synthesis
would buy margin. Around the loop proper the result register drives its own
compare for the latency maximum, and two weak cells drive long wires:

.. code-block:: text

   | 1 | 1.241 | u_update0.result_word[4]$_DFF_PP0_/Q | u_update0.result_word[0]$_DFF_PP0_/D | 8.709 | 9.950 | -0.287 | 17 |
   1. 1.318 cell u_update0.result_word[4]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 549 um; 1.180 cell _31229_ (sg13g2_o21ai_1), 396 um; 0.404 cell _31157_ (sg13g2_a22oi_1), 4 um

The limit is the load on the result register, which also feeds the SRAM write
data, the history and the response bus, so that its Q pin takes 1.318 ns into
549 um. A copy of the result
register that feeds the forwarding multiplexer alone would keep the loop local,
but it is an RTL change and needs a reason under the freeze. Upsizing the
``o21ai_1`` and the register is the change inside the layout.

The rule compare runs from a bit of the lower half's field vector copy to a
hit register 1.1 mm west of it:

.. code-block:: text

   | 1 | 0.626 | u_classifier.u_lower.vector[17]$_DFF_PP0_/Q | u_classifier.u_lower.hits[29]$_DFF_PP0_/D | 9.533 | 10.160 | -0.266 | 22 |
   1. 0.611 cell u_classifier.u_lower.vector[17]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 195 um; 0.423 cell rebuffer286 (sg13g2_buf_2), 270 um; 0.380 cell _37566_ (sg13g2_nand4_1), 84 um
      from (3153, 195) to (2039, 191) um, 2766 um of wire along the path

The lower half's vector registers sit at x = 2,888 to 3,211 um, at its east
end, while its rules spread west to x = 1,260 um. The limit is the fanout of
each vector bit to 36 rules over that span, followed by the 64-bit reduction.
Placing each copy of the vector in the middle of its half's rules would buy
margin, and a third copy would shorten the span further.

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
     - 0.202
     - ``u_update1.history2_word[34]``
     - ``u_classifier.u_lower.g_rule[33].ones[35]`` (SCD)
     - 0.469
   * - slow
     - 0.232
     - ``u_classifier.u_lower.g_rule[13].zeros[18]``
     - ``u_classifier.u_lower.g_rule[15].zeros[26]`` (SCD)
     - 0.465
   * - slow
     - 0.243
     - ``u_classifier.u_lower.g_rule[35].ones[63]``
     - ``u_classifier.u_lower.g_rule[15].ones[63]`` (SCD)
     - 0.440
   * - slow
     - 0.252
     - ``u_classifier.u_lower.g_rule[13].zeros[25]``
     - ``u_classifier.u_lower.g_rule[15].zeros[27]`` (SCD)
     - 0.456
   * - slow
     - 0.261
     - ``u_classifier.u_lower.g_rule[10].ones[39]``
     - ``u_classifier.u_lower.g_rule[7].ones[39]`` (SCD)
     - 0.526
   * - fast
     - 0.055
     - ``u_classifier.u_lower.g_rule[13].ones[25]``
     - ``u_classifier.u_lower.g_rule[25].ones[25]`` (SCD)
     - 0.200
   * - fast
     - 0.057
     - ``u_classifier.u_lower.g_rule[35].ones[32]``
     - ``u_classifier.u_lower.g_rule[25].ones[27]`` (SCD)
     - 0.203
   * - fast
     - 0.058
     - ``u_classifier.u_lower.g_rule[13].ones[35]``
     - ``u_classifier.u_lower.g_rule[25].ones[34]`` (SCD)
     - 0.199
   * - fast
     - 0.061
     - ``u_up_capture.beat_data[14]``
     - ``u_up_capture.first_data[14]`` (D)
     - 0.248
   * - fast
     - 0.062
     - ``u_update1.history2_word[34]``
     - ``u_classifier.u_lower.g_rule[33].ones[35]`` (SCD)
     - 0.170

Nine of the ten are scan hops into rule registers. Each hop is 4 to 24 um of
wire with the launching flop's clock to output as its only stage, or with one
hold buffer in a single case, and the capturing register's clock comes 0.44 to
0.53 ns later at the slow corner and 0.17 to 0.20 ns later at the fast one:

.. code-block:: text

   | 1 | 0.055 | u_classifier.u_lower.g_rule[13].ones[25]$_DFF_PP0_/Q | u_classifier.u_lower.g_rule[25].ones[25]$_DFF_PP0_/SCD | 1.245 | 1.190 | 0.200 | 1 |
   1. 0.131 cell u_classifier.u_lower.g_rule[13].ones[25]$_DFF_PP0_ (sg13g2_sdfrbpq_1), 4 um; ...

The limit is clock skew between the trees of the rule clock gates on one scan
hop. Hold does not depend on the period, so a faster grade leaves these paths
as they are. If more hold margin were wanted, a delay cell on SCD costs nothing
that matters, since shift setup has over 25 ns, and chains stitched within one
gate's registers would remove most of the skew. The one functional path among them,
from the upstream beat register to the first-beat register in the capture
unit, has 342 um of wire and 0.248 ns of skew inside the port's own tree.

Scan shift
----------

.. code-block:: text

   | 1 | 25.230 | scan_in[14] | u_dn_fifo.storage_entry[2].word[72]$_DFF_P_/SCD | 17.010 | 42.240 | - | 4 |
   1. 13.660 input delay scan_in[14]; 1.180 cell rebuffer10974 (sg13g2_inv_1), 695 um; 0.930 cell load_slew15581 (sg13g2_buf_2), 1491 um
      from (2852, 1028) to (22, 324) um, 3542 um of wire along the path

The worst shift setup path is the head of chain 14, taken from its pin at
mid-north to the west fence over 3.5 mm. The tester's 10 ns budget, counted
from the mean clock arrival, is 13.66 ns of the 17.01. At 25.23 ns of slack the
shift clock could run at about 15 ns before this path limits it. The worst
shift hold paths are the func ones, 0.2025 ns at the slow corner and 0.0554 ns
at the fast, since ``scan_clk`` reaches every register through the same trees.

For a faster grade
------------------

At the slow corner this layout allows a period of 7.78 ns. Each of the five
worst setup paths has a change inside the layout that would buy margin, and
the downstream FIFO paths would gain the most, since their three long stages
take 3.25 ns. The rule compare (0.626 ns) and the result register (1.118 ns) follow, and then
the SRAM read, which holds the period near 6.9 ns unless the SRAM clocks lead
by more. The host output budget of 3.6 ns is fixed in the constraints, and
its worst path had 1.204 ns at the slow corner in run 9, so a period below
about 6.8 ns would also need a new budget.

Not checked here: the typical corner, and hold through the SRAM inputs, which
the script does not report. The shift-mode reading of the hold cell comes from
two queries beside the script, and the placement figures (register spans and
medians) come from the DEF. The case that made the script fail is not kept in
``tests/cases``.
