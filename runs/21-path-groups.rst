Path groups with and without fill
=================================

Release 1.5 meets every timing target with the fill counted, but its worst
setup path with the fill counted (+0.643 ns at ``host_out_data[44]``) is set
by the flow rather than the design. Before the last timing repair of release
1.6 is made to count the fill, each path group's fill cost is to be measured
on release 1.5, and the critical-path record taken again with the fill
counted (the Fakfak-STE architecture, section Closure quality at the worst
paths (release 1.6); the design review of the architecture plan, section
Release 1.6, G4). This record gives both, on the layout of run 65
(commit 3f13614, final DEF ``99f9ad6c``).

Path groups in the critical-path report
---------------------------------------

``flow/paths.tcl`` keeps its earlier sections and now ends with a table of
path groups and a stage table for each group's worst setup path and for the
worst hold path. In func the groups are these:

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - host inputs
     - from ``host_in_data[*]``, ``host_in_valid`` and ``host_out_ready``
   * - host outputs
     - to ``host_out_data[*]``, ``host_out_valid`` and ``host_in_ready``
   * - capture ports
     - from the data, valid and last inputs of both capture ports
   * - rule compare
     - to the D pins of ``u_classifier.u_*.hits*``
   * - SRAM read
     - from the SRAMs' clock pins through their outputs
   * - SRAM write
     - to every SRAM input but the clocks
   * - add and forward
     - to the D pins of ``u_update?.result_word*``
   * - other register paths
     - the worst endpoint whose own worst path runs from a register to a
       register and lies in none of the groups above

In shift the one group is every path of ``scan_clk``. Recovery and removal
stay out, as before. For the last group the script lists the worst endpoints
of each clock group, deeper until it finds one, names each endpoint's worst
path by its startpoint and endpoint, and times the first that lies in no
group again. A stage is the launch arc, each cell arc after it, or an input
port with its driving cell. For each stage the table gives its load (pin and
wire capacitance, and the wire's part), output slew, delay and fanout, the
Manhattan span to the next pin of the path, and the routed length of the net
it drives (its half-perimeter where the database holds no wires). A group
without a path, a field that the timer does not give, a net missing from the
database or an unread routed length stops the script.

``make timing-paths-bad`` now runs two cases, the shift constraints with
``scan_mode`` at 0 and a new functional case with a false path to every host
output (``tests/cases/paths_no_host_output_path.sdc``). On run 65's layout
and parasitics both stopped, the new one after every earlier section had
found its paths:

.. code-block:: text

   Error: paths.tcl, 287 no path for setup, worst
   timing-paths-bad: paths.tcl stopped on paths_no_setup_path.sdc, as it must
   Error: paths.tcl, 499 no path for host outputs, setup
   timing-paths-bad: paths.tcl stopped on paths_no_host_output_path.sdc, as it must

Parasitics with the fill grounded (run 67)
------------------------------------------

Sign-off's extraction leaves the fill out, so the fill is counted on a copy
whose fill is joined to VSS, as in ``runs/19-metal-fill.rst``. With ``BASE`` a
folder of links to run 65's ``7_final.odb``, ``7_final.def``, ``1_synth.v``
and ``7_final.gds``, and ``OUT`` a folder of your own:

.. code-block:: sh

   make -o $BASE/7_final.odb $BASE/fill_ground/7_final.def BUILD=$BASE THREADS=4
   signoff run signoff/ste.toml -j 4 -D stage=$BASE/fill_ground --only parasitics,slack --out $OUT/fill_signoff

The ``-o`` keeps make from rebuilding the stages behind the final database.
The fill step joined 635,754 fill shapes and wrote DEF ``0b3ee824``. Run 67
read a copy made by the same rule's command, which has the same hash, and
took 6 minutes 54 seconds:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 410 s
   PASS  slack        36 of 36 items passed, 412 s
   figures: period_ns=8 setup_slack_ns=0.64307 hold_slack_ns=0.085627

The slow corner's wire capacitance rises from 1152.193 pF to 1256.540 pF
(+9.06%). Setup and hold equal run 64's figures on run 63's layout, which has
the same final DEF.

Group table (run 68)
--------------------

Run 68 is ``flow/paths.tcl`` of commit 2cc2db4 in func and shift at the slow
and fast corners, on the final DEF with run 65's sign-off parasitics and on
the grounded copy with run 67's:

.. code-block:: sh

   make -o $BASE/7_final.def timing-paths BUILD=$BASE PATHS_SIGNOFF=<run 65's sign-off folder> \
       PATHS_RUNS="func:slow func:fast shift:slow shift:fast"
   PATHS_DEF=$BASE/fill_ground/7_final.def PATHS_SPEF=$OUT/fill_signoff/parasitics/slow_1p08V_125C.spef \
       PATHS_SDC=constraints/func.sdc PATHS_CORNER=slow PATHS_MODE=func PATHS_REPORT=$OUT/paths_func_slow.rpt \
       openroad -no_init -no_splash -threads 1 -exit flow/paths.tcl

The second line is repeated for each mode and corner, with
``constraints/shift.sdc`` in shift and the ``fast_1p32V_m40C`` parasitics at
the fast corner. ``make timing-paths`` refuses the grounded copy, because a
``--only`` run's ``report.json`` does not name the final DEF among its inputs,
so the script was run as the target runs it. Each report took one to two
minutes on one thread.

The worst slack of each run agrees with sign-off's to the four significant
figures that the timer's path listing gives: +0.9027 and +0.6431 ns setup in
func at the slow corner without and with the fill (sign-off 0.902743 and
0.643066), +0.0868 and +0.0856 ns hold in func at the fast corner (0.086784
and 0.085627), and +0.0857 and +0.0856 ns in shift (0.085666 and 0.085635).
Setup is at the slow corner and hold at the fast corner. The fill cost is the
slack without fill less the slack with it, so a negative cost is a gain.
Register names are given without their cell suffix. The shift setup figures
are sign-off's, because the script reads slacks above 10 ns to 10 ps only
(26.35 and 26.03 ns).

.. list-table:: Worst slack in ns of each path group, release 1.5
   :header-rows: 1

   * - group
     - worst setup endpoint, without and with fill
     - setup without fill
     - setup with fill
     - fill cost
     - worst hold endpoint, without and with fill
     - hold without fill
     - hold with fill
   * - host inputs
     - ``u_command.out_data[9]`` D (from ``host_out_ready``)
     - 1.607
     - 1.544
     - 0.063
     - ``u_command.skid_data[2]``
     - 0.157
     - 0.169
   * - host outputs
     - ``host_out_data[54]``, ``host_out_data[44]``
     - 0.903
     - 0.643
     - 0.260
     - ``host_out_data[49]``
     - 0.837
     - 0.879
   * - capture ports
     - ``u_dn_capture.beat_data[25]``
     - 3.046
     - 3.050
     - -0.004
     - ``u_up_capture.beat_data[29]``
     - 1.317
     - 1.317
   * - rule compare
     - ``u_classifier.u_lower.hits[17]``, ``u_classifier.u_upper.hits[14]``
     - 1.164
     - 0.946
     - 0.218
     - ``u_classifier.u_lower.hits[2]``
     - 0.219
     - 0.217
   * - SRAM read
     - ``u_update0.memory_word[0]``
     - 0.962
     - 0.976
     - -0.014
     - ``u_update1.memory_word[77]``
     - 1.922
     - 1.913
   * - SRAM write
     - ``u_update0.u_sram0`` ``A_MEN``
     - 3.204
     - 2.750
     - 0.454
     - ``u_update2.u_sram3`` ``B_DIN[26]``, ``u_update0.u_sram0``
       ``B_DIN[3]``
     - 0.098
     - 0.118
   * - add and forward
     - ``u_update1.result_word[19]``
     - 1.339
     - 1.197
     - 0.142
     - ``u_update1.result_word[8]``
     - 0.238
     - 0.240
   * - other register paths
     - ``u_dn_fifo.output_record[56]``
     - 1.236
     - 0.982
     - 0.254
     - ``u_classifier.u_upper.g_rule[16].zeros[1]`` SCD
     - 0.087
     - 0.086
   * - shift
     - ``scan_out[14]``
     - 26.346
     - 26.032
     - 0.314
     - ``u_up_fifo.output_record[30]``,
       ``u_classifier.u_upper.g_rule[16].zeros[1]`` SCD
     - 0.086
     - 0.086

The SRAM reads gain because the SRAM clock's lead over
``u_update0.memory_word[0]`` grows from 0.368 to 0.382 ns with the fill. The SRAM write
group loses most, 0.454 ns, on a path whose wires carry most of its load, but
keeps 2.750 ns. Once the host outputs no longer set the margin, the rule
compare sets setup with the fill counted at +0.946 ns, followed by the SRAM
reads (+0.976 ns) and the downstream FIFO's output register (+0.982 ns).

What limits each group
----------------------

The stages below are those of the grounded copy at the slow corner, unless
noted.

Host inputs. ``host_out_ready`` arrives 6.010 ns after the clock edge, which
is its 3.6 ns input delay counted from the mean ``core_clk`` arrival, and
leaves 2.033 ns for the path to the output registers' load enables in the
south band. On the way it drives 473 um of wire from its pin (92.1 fF) and two
``sg13g2_inv_8`` repeaters on 535 and 825 um, and no stage takes more than
0.284 ns. The port budget limits it, with 1.8 mm of wire to the registers.

Host outputs. The output padding's two delay cells take 2.299 ns of the path,
and one of them drives the long wire to the pin. The limit is a drive-1 delay
cell (``sg13g2_dlygate4sd1_1``) on 168 fF of wire:

.. code-block:: text

   0.643 ns from u_command.out_data[44]$_DFFE_PP0P_/Q to host_out_data[44], arrival 5.927, required 6.570, skew 0.003

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 1 | u_command.out_data[44]$_DFFE_PP0P_ | sg13g2_sdfrbpq_2 | 6.3 | 3.8 | 0.068 | 0.377 | 1 | 20 | 20 |
   | 2 | rebuffer25601 | sg13g2_buf_2 | 114.7 | 107.6 | 0.371 | 0.372 | 3 | 414 | 465 |
   | 3 | rebuffer11518 | sg13g2_dlygate4sd1_1 | 168.3 | 166.9 | 1.059 | 1.068 | 1 | 1012 | 1012 |
   | 4 | rebuffer112 | sg13g2_dlygate4sd3_1 | 63.9 | 61.4 | 0.416 | 1.231 | 1 | 247 | 303 |
   | 5 | output10621 | sg13g2_buf_2 | 51.9 | 41.9 | 0.177 | 0.375 | 1 | 151 | 164 |

Without fill the worst output is ``host_out_data[54]`` (+0.903 ns), where a
``sg13g2_dlygate4sd3_1`` drives 174.8 fF over 945 um in 1.674 ns, after a
``sg13g2_buf_2`` on 282.9 fF (1099 um).

Capture ports. The 3.6 ns input delay and the two ``sg13g2_dlygate4sd3_1``
cells that hold repair put after the input buffer (0.669 and 0.640 ns, for the
1.4 ns minimum input delay) make up the path, over 262 um of wire. The port
budget limits it, with 3.050 ns to spare.

Rule compare. Seven buffer and inverter stages of the vector bit's fanout
tree take 2.364 ns, and then a ``sg13g2_nand4_1`` drives 82.2 fF over 376 um
in 1.286 ns with a 1.483 ns slew, which the ``sg13g2_nor4_1`` after it turns
into another 1.011 ns. The limit is that drive-1 gate on a large load:

.. code-block:: text

   0.946 ns from u_classifier.u_upper.vector[40]$_DFF_PP0_/Q to u_classifier.u_upper.hits[14]$_DFF_PP0_/D, arrival 8.699, required 9.645, skew -0.214

   | | instance | cell | load fF | wire fF | slew ns | delay ns | fanout | span um | net um |
   | 8 | rebuffer1627 | sg13g2_buf_2 | 42.2 | 20.1 | 0.127 | 0.239 | 8 | 74 | 99 |
   | 9 | _40088_ | sg13g2_a22oi_1 | 4.9 | 2.5 | 0.126 | 0.160 | 1 | 12 | 11 |
   | 10 | _40089_ | sg13g2_and4_1 | 17.0 | 14.1 | 0.144 | 0.379 | 1 | 80 | 80 |
   | 11 | _40095_ | sg13g2_nand4_1 | 82.2 | 79.4 | 1.483 | 1.286 | 1 | 368 | 376 |
   | 12 | _40108_ | sg13g2_nor4_1 | 22.0 | 19.1 | 0.832 | 1.011 | 1 | 102 | 101 |
   | 13 | _40165_ | sg13g2_nand3_1 | 13.8 | 10.9 | 0.325 | 0.478 | 1 | 57 | 57 |

Without fill the worst compare is in the lower half (``hits[17]``,
+1.164 ns), where a ``sg13g2_buf_2`` of the tree drives 186.6 fF over 995 um
and the largest gate step is a ``sg13g2_nor3_1`` of 0.589 ns.

SRAM read. The one stage is the macro's clock-to-output, 6.923 ns on 8.3 fF
with 28 um to the register, against an SRAM clock that leads the register by
0.382 ns. The SRAM's clock-to-output limits it, and only more lead buys
margin.

SRAM write. A ``sg13g2_nand3_1`` of the read-enable logic drives 82.8 fF over
537 um in 1.047 ns, and the SRAM clock leads the launching ``c8_bin`` register
by 0.838 ns, which this path pays for. The limit is that drive-1 gate on a
long wire, together with the SRAM clock lead.

Add and forward. In a path of 27 stages a ``sg13g2_nand3_1`` drives 94.5 fF
over 367 um in 1.129 ns (1.286 ns slew), and no other stage takes more than
0.378 ns. The limit is that drive-1 gate on the forwarding select's wire,
then the depth.

Other register paths. The downstream FIFO's read pointer reaches bit 56 of
the output register through 19 stages, 13 of them ``sg13g2_buf_2`` and
``sg13g2_buf_4`` cells of the decoded read select's fanout, on up to 129 fF
each. The largest stage is a ``sg13g2_buf_2`` on 129.4 fF (663 um) at 0.481 ns, so the
limit is the depth of that buffer tree, not one stage.

Shift. The tail of chain 14 runs 3.8 mm from the downstream capture corner to
``scan_out[14]``. Slew repair's ``sg13g2_buf_2`` drives 328.8 fF over 1398 um
in 0.925 ns (1.044 ns slew), and the launching ``sg13g2_sdfrbpq_2`` drives
144.7 fF over 711 um in 0.709 ns. The limit is the drive-2 buffer on a long
wire, with 26 ns to spare.

Worst hold. At the fast corner with the fill counted, the worst hold path is a
scan hop from ``u_classifier.u_upper.g_rule[16].zeros[2]`` to the SCD pin of
``zeros[1]``, 21 um away, whose one stage takes 0.129 ns in func against a
capture clock 0.173 ns later than the launch clock (+0.086 ns). The skew between the
two clock leaves limits it. Without fill, shift's worst hold is the FIFO word
``u_up_fifo.storage_entry[4].word[30]`` into ``output_record[30]`` (three
stages, +0.086 ns). At the slow corner the worst hold stays on the SRAM write
data (``u_update1.result_word[88]`` through a ``sg13g2_and2_1`` to
``u_update1.u_sram2`` ``B_DIN[24]``, +0.206 and +0.248 ns), limited by the
SRAM's hold time against its clock's 0.417 to 0.437 ns lead.

What was not run
----------------

* The typical corner, and stage tables for the worst hold path of each group
  rather than of the layout.
* Run 67 ran sign-off's parasitics and slack checks only. The clock, port,
  electrical and power figures with the fill counted are run 64's, on the same
  final DEF.
* ``make timing-paths`` and ``make timing-paths-bad`` ran on links to run
  65's build. The grounded copy's reports came from the script called as the
  target calls it.
* The parasitics leave 1061 drivers unannotated in every report, with and
  without fill. Which drivers these are was not checked on this layout.
* Nothing of release 1.6 was changed. The limits above are read from the
  release 1.5 layout.
