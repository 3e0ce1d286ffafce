Metal fix trial on release 1.4
==============================

Before release 1.4 goes out, one metal-only fix was made on a scratch copy of
its database to show that the base layers are ready for one. The fix moves
one revision bit and joins one spare gate and one spare flop into a small
change of the RTL. It was made with ``make metal-trial`` (commit 8f0539e for
the stage, change script and patch) and signed off with
``signoff/metal_trial.toml``. It was first made on the first layout (built
from commit 1bb9b3e), where it found revision bits that no fix could move,
and finally on the released layout of run 55 (commit a31faa7), which keeps
Metal2 off every unused revision tie (see On the released layout). It is
neither released nor run in CI.

The change
----------

``eco/metal_trial/trial.patch`` sets the revision to 0x06 and makes bit 31
of status register 6 read bit 1 of the bad command count in Gray code (count
bit 1 XOR bit 0), in place of the count's top bit, which 2^31 bad headers
would take to reach. The register is formed from the count's next value, so
it changes on the same edge as the count, and the model and the bench read
the register as the patched RTL does. ``eco/metal_trial/change.tcl`` makes
the same change in the layout with the spare group beside the counter:

.. list-table::
   :header-rows: 1

   * - pin
     - released net
     - fixed net
   * - ``_27703_/A2`` (revision bit 2)
     - ``_03958_`` of ``g_bit[2].u_low``
     - ``_24727_`` of ``g_bit[2].u_high``
   * - ``spare_band_02_xor2/A``
     - ``spare_band_02_high``
     - ``_05407_``, D of ``bad_commands[0]``
   * - ``spare_band_02_xor2/B``
     - ``spare_band_02_low0``
     - ``_05410_``, D of ``bad_commands[1]``
   * - ``spare_band_02_xor2/X``
     - open
     - ``bad_count_gray_next`` (new)
   * - ``spare_band_02_flop0/D``
     - ``spare_band_02_low1``
     - ``bad_count_gray_next``
   * - ``_27863_/A1`` (status register 6, bit 31)
     - ``u_command.bad_commands[31]``
     - ``scan_spare_band_02_flop0_Q``

The spare flop is clocked by a leaf of the ungated core tree and cleared by
the core reset tree, both traced back to the clock mux and the reset gate that
the command unit's registers share, as the patched RTL's register is. It
keeps its place in its scan chain. Ten nets were routed again (the six above,
the group's three tie nets and the net that ``_27863_/A1`` left), and the
wiring of the other 66,280 nets stayed as released. No spare diode was
needed.

The stage took 33 s, 13 s of it for the edit and routing, the GDS merge
10 s and the compare 25 s. Synthesis of the patched RTL took 11 s.

What failed first
-----------------

The first change registered whether the last command loaded was a write,
from two opcode bits of the command register, with the spare XOR and flop of
``spare_band_10`` beside that register, 2.25 mm from the status multiplexer. The flop's output net
then had 0.41 pF (0.46 pF at the slow corner), against the 0.3 pF that the
flop's Liberty allows, and the router let the XOR output's Via1 landing stand
out of its pin:

.. code-block:: text

   MISS: 8/0 differs at (3114.165, 86.155) to (3114.410, 86.165) um
   gds_base: FAIL, 1 of 14 layers below Via1 differ: 8/0, 0 cells differ

That sliver of 0.0025 um2 would have changed the Metal1 mask, and only the
GDS compare saw it. The change was moved to the counter beside the status
multiplexer, 100 um from its spare group.

With every other net free, the router moved three neighbouring nets to make
way (``net4956``, ``net12827`` and ``up_read_reset_39``), by up to 8.4 um on
Metal2 to Metal5, and ``dont_touch`` on them changed nothing. The
stage now copies every other net's wiring into fixed special wiring while it
routes the change and gives the wires back afterwards, and it fails if any of
them differs from the release.

With the other nets held, revision bit 0, which the planned next value 0x03
moves, cannot be moved: the router stops with no way into the pin of
``u_command.u_revision.g_bit[0].u_high``, shut in by fixed metal.

Each bit was tried alone on this layout and, once it existed, on the release
candidate (below). Five bits have no way in on each:

.. list-table::
   :header-rows: 1

   * - bit, moved to
     - first layout (1bb9b3e)
     - release candidate (92a168a)
   * - 0, tie-high
     - no way in
     - routes
   * - 1, tie-low
     - routes
     - no way in
   * - 2, tie-high
     - routes
     - routes
   * - 3, 4, 5 and 7, tie-high
     - no way in
     - no way in
   * - 6, tie-high
     - routes
     - routes

Other nets' Metal2 covers the unused cell's pin, so those bits cannot move
without moving other wiring, and which bits they are follows the routing of
each build. This is the fault that review case E5 looks for (E8 in the
review table). Routing now keeps Metal2 off every unused revision tie, and
the released layout is routed so (see On the released layout). The trial
moves bit 2 (0x06), which routes on both earlier layouts. Only bit 2 was taken on to the GDS compare and sign-off.

Timing and antennas
-------------------

The release figures come from ``signoff run signoff/ste.toml --only
slack,antenna,electrical`` on the copied release DEF, which gave the figures
of run 49, and the fix's from the trial's sign-off. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release
     - setup, fix
     - hold, release
     - hold, fix
   * - func, slow
     - 0.698
     - 0.698
     - 0.213
     - 0.213
   * - func, typical
     - 2.249
     - 2.249
     - 0.107
     - 0.107
   * - func, fast
     - 2.955
     - 2.955
     - 0.053
     - 0.053
   * - shift, slow
     - 26.098
     - 26.098
     - 0.144
     - 0.144
   * - shift, typical
     - 27.507
     - 27.507
     - 0.107
     - 0.107
   * - shift, fast
     - 28.284
     - 28.284
     - 0.053
     - 0.053

The change's own paths lie far from the worst. In functional mode, with the
stage's parasitics, the spare flop's data input has 3.073 ns of setup slack
and 0.900 ns of hold at slow (5.912 and 0.323 ns at fast), and its output
5.896 ns of setup to the response FIFO at slow. Sign-off's antenna check
found no net over the rule on either layout, and the stage's check of the ten
routed nets found none. Slew, capacitance and fanout kept their worst pins
and figures.

Sign-off
--------

The first run of the trial's configuration passed 30 checks, among them
equivalence with the patched RTL's synthesis (19,523 registers) and with the
patched RTL itself, the bench, gate simulation, mutants (96.7%) and coverage
on the patched sources, frozen (no cell added, removed, resized or moved,
pins and outline unchanged, 10 nets rerouted), DRC and LVS. It failed only
``record``, since ``runs/signoff.csv`` had no row for the configuration::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for metal_trial: run once with --record, and commit it

A second run, ``make metal-trial-signoff SIGNOFF_FLAGS=--record`` into a
folder of its own, wrote the configuration's 17 figures into
``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 2558 s
   PASS  equiv        6 of 6 items passed, 2799 s
   PASS  rtl          6 of 6 items passed, 3150 s
   PASS  slack        36 of 36 items passed, 3239 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS metal_trial: 30 passed; not applicable: rebuilt, levels, faults, record

The fix takes 126.79 mW in the workload, the patched bench counts 1.0
records a cycle, and the static drop is 0.052%.

GDS comparison
--------------

``make check-gds-base`` compared the fixed GDS with the release's on the 14
layers below Via1 that either file holds, with every datatype of Via1 and the
eleven layers above it left out by their numbers in the kit's layer map. The
top cells differ in 22 via placements of the release and 28 of the fix, at
10 places on Metal1. The merged Metal1 there, and every other layer, is
equal:

.. code-block:: text

   gds_base: 8/0: 10 places of changed wiring or instances, 0 shapes differ (0.0000 um2), 0 texts differ (24.7 s)
   gds_base: PASS, 14 layers below Via1 equal (25 s)

``make check-gds-base-bad`` on the same release GDS failed the compare as it
must on both cases: one ``sg13g2_sdfrbpq_1`` moved a site east (8 layers
differ) and one Via1 landing lengthened 0.3 um on Metal1 (8/0 alone differs).

On the released layout
----------------------

Run 55's layout keeps Metal2 off each bit's unused tie cell with an
obstruction, and the stage takes it away for the bit that a change moves
(commit 83cef46). On a scratch copy of that layout, a change that moved all
eight bits (0x02 to 0xFD) routed with no router or antenna violation. The
trial, ``make metal-trial TRIAL_BASE=`` run 55's folder from a clean
checkout of 323312d, then made the same change as before:

.. code-block:: text

   eco_metal: _27703_/A2 moved from _03958_ to _24727_
   eco_metal: Metal2 keep-out over u_command.u_revision.g_bit\[2\].u_high taken away
   eco_metal: spare_band_02_xor2/A moved from spare_band_02_high to _05407_
   eco_metal: spare_band_02_xor2/B moved from spare_band_02_low0 to _05410_
   eco_metal: spare_band_02_flop0/D moved from spare_band_02_low1 to bad_count_gray_next
   eco_metal: _27863_/A1 moved from u_command.bad_commands\[31\] to scan_spare_band_02_flop0_Q
   eco_metal: 10 nets touched, revision 0x06

The stage took 37 s, 15 s of it for the edit and routing, held the wiring of
the other 66,286 signal nets, needed no diode, and left no router or antenna
violation. The whole of ``make metal-trial`` took 98 s, and
``make check-gds-base`` found the 14 layers below Via1 equal (33 s).
``make check-gds-base-bad`` on run 55's GDS failed the compare as it must on
both cases (8 layers, and Metal1 alone).

``make metal-trial-signoff SIGNOFF_FLAGS=--record`` then gave
``SIGNOFF PASS metal_trial: 30 passed`` in 4190 s at four threads, with the
frozen table (base layers, pins and outline: 0 changes), equivalence with the
patched RTL and its synthesis, the patched bench, gate simulation, DRC, LVS
and antennas (no net over the rule), and wrote the configuration's figures
into ``runs/signoff.csv``. Worst slack in ns, run 55 against the fix:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release
     - setup, fix
     - hold, release
     - hold, fix
   * - func, slow
     - 0.903
     - 0.867
     - 0.206
     - 0.206
   * - func, typical
     - 2.227
     - 2.227
     - 0.139
     - 0.139
   * - func, fast
     - 2.916
     - 2.916
     - 0.087
     - 0.087
   * - shift, slow
     - 26.346
     - 26.346
     - 0.206
     - 0.206
   * - shift, typical
     - 27.658
     - 27.658
     - 0.139
     - 0.139
   * - shift, fast
     - 28.381
     - 28.381
     - 0.086
     - 0.086

The fix's worst setup path at slow is the status read into the response
FIFO (``u_command.beat_data[45]`` to ``response_entry[4].word[10]``,
+0.867 ns), which passes ``_27703_``, the status gate whose input the
revision move rewired, against +0.903 ns at
``host_out_data[54]`` in the release. The fix takes 126.89 mW in the
workload.

On the release candidate of run 52
----------------------------------

The release 1.4 layout was built again from commit 92a168a (run 52) while the
trial ran. The same change script and patch were applied to a copy of it
with ``make metal-trial``. The stage took 36 s, 15 s of it for the edit and
routing, routed the same ten nets, kept the wiring of the other 66,644 nets,
and needed no diode. ``make check-gds-base`` passed with the 14 layers below
Via1 equal (8 places compared on Metal1). Sign-off ran on this fix for
``frozen``, ``placement``, ``routing``, ``antenna``, ``parasitics``,
``slack``, ``electrical`` and ``clocks`` alone, and all eight passed, with
+0.890 ns of setup and +0.090 ns of hold, the figures of run 52. The
function, logic, deck and power checks were not run on this fix, and its
configuration has no recorded figures for it.

Not checked
-----------

The project's own checks and simulations (``make checks``, ``make sims``,
``make check-views``) and the hand-off views were not run on the fix, and
``make eqcheck`` was not run on its netlist. ``make check-revision-ties``
would read the patched copy's revision and is not meant for a fix. No spare
diode was needed, so the stage's diode rounds did not run here. A scratch
change that put a spare inverter of ``spare_band_10`` on a net 2 mm away
routed without an antenna violation too, also with the router's own antenna
cure left off, and the diode step alone, called on that net, joined
``spare_band_10_diode0`` and routed clean. No change was found that breaks an
antenna rule on this layout.
