Releases
========

A release of Fakfak-STE is a commit that carries the figures of a recorded
sign-off run in ``runs/signoff.csv`` and has passed ``make release`` from a
clean checkout. Every release keeps the outline of 4612.32 by 1028.16 um and
the signal pins of release 1.0. The table gives the releases, newest first,
with the commit of each record run in parentheses.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - record run
     - release run
     - ``make ci`` from a fresh clone
     - change
   * - 1.7
     - 9a70294
     - 87 (6e1a5a3)
     - 88
     - abd2d07, 31 passed in 1042 s
     - wide gated trees with bounded spans, hold cells at their ends' pins,
       revision 0x04
   * - 1.6
     - 55a1dfa
     - 71 (36e5920)
     - 74
     - 39c2cbd, 30 passed in 2068 s
     - the worst paths closed at their causes, revision 0x03
   * - 1.5
     - 3f13614
     - 63 (0677caa)
     - 65
     - ce2ebaf, 26 passed in 1811 s
     - metal fill to the kit's density rules
   * - 1.4
     - a29945f
     - 55 (a31faa7)
     - 56
     - a29945f, 22 passed in 2644 s
     - pin diodes, spare cells and a revision set in metal
   * - 1.3
     - 68810e0
     - 46 (8b1cae4)
     - 47
     - 3436488, 17 passed in 1699 s
     - the workload in every profile, the views' reset and ``scan_en`` arcs,
       short port resets
   * - 1.2
     - ad6a152
     - 42 (91d267b)
     - 43
     - 277d682, 10 passed in 1156 s
     - power at full rate cut by the split SRAM access and the rule data hold
   * - 1.1
     - 903ce1e
     - 30 (b6a9e63)
     - 31
     - 903ce1e, 8 passed in 691 s
     - every shape inside the outline, the update loop's setup margin
   * - 1.0
     - 6be1b63
     - 18 (0aa946c)
     - 19
     - 6be1b63, 7 passed in 738 s
     - the first release

Rebuilding a release
--------------------

You rebuild a release from its commit alone. Check the commit out into a clean
folder beside the locked limits and run ``make release`` at the default thread
count of 8 (``THREADS``), as every release run was made. The checkout holds
the RTL, the flow scripts, the constraints, the sign-off configuration and the
figures of its record run, and its ``tools/README.rst`` names the version of
each tool. Every release names the same versions, and release 1.3 added
Verilator. A stage stamp holds a hash of the content of the stage's inputs and
settings, the thread count among them, not their dates, so a stage reruns
whenever its inputs differ and a clean checkout runs every stage from
synthesis to the GDS and its views. ``make release`` then runs sign-off with
the release bars, which compares the project's limits with the locked copy
and the new figures with the commit's record, and every own check,
``check-views`` and simulation. The sign-off command and the kit are taken as
installed, and the repository names no version of them.

Each release was rebuilt in this way once, from a clean checkout of its own
commit when it was made, and each of these release runs gave the final DEF of
its record run again byte for byte (runs 19, 31, 43, 47, 56, 65 and 74). No
release older than 1.5 has been rebuilt since, with one exception: the record
run of release 1.3 (run 46) rebuilt the final DEF of release 1.2 byte for
byte, because release 1.3 keeps that layout. Release 1.5 was built three times
from clean checkouts, twice from 0677caa (run 63 and the build that runs 60 to
62 read) and once from 3f13614 (run 65), and all three gave the same final DEF
(``99f9ad6c``) and a byte-identical GDS (``d74999ab``). The run records give
the DEF's hash also for releases 1.2 and 1.3 (``6c4ea218cf55e3e5...``). For
releases 1.0, 1.1 and 1.4 they state only that the DEFs were equal.

Build targets
-------------

You need the sign-off command ``signoff``, the kit in ``$PDK_ROOT``, and the
synthesis, layout, simulation and equivalence tools that ``tools/README.rst``
names with their versions and steps. KLayout merges the GDS and draws its Activ
and GatPoly fill, and OpenROAD draws the pictures. Verilator builds one run of
``make check-workload-same`` as sign-off builds its testbench. ``build/`` may be
a link to a scratch disk.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make synth``
     - netlist at the slow corner, ``build/ste/1_synth.v``
   * - ``make place``
     - floorplan, power grid, scan swap, placement and scan stitching
   * - ``make final gds``
     - clock trees, routing, repair, the metal fill (``make fill``), the
       final database and the GDS, with the Activ and GatPoly fill and the
       no-fill markers drawn on the merged file by ``flow/fill_gds.py``
       (``make fill-gds-bad`` shows the step's own check failing)
   * - ``make views``
     - hand-off views in ``build/ste/views``: GDS, LEF, Liberty for each
       corner and mode, netlist, SPEF and SDC
   * - ``make check-views``
     - the integrator's placement and timing from the views alone, compared
       with the flat layout
   * - ``make checks sims``
     - the project's own layout, timing and simulation checks
   * - ``make signoff``
     - the whole level to GDS and its views, the sign-off run, and the own
       checks, ``check-views`` and simulations (``make release`` applies the
       release bars)
   * - ``make timing-paths``
     - excerpts of the critical paths of the final layout, with sign-off's
       parasitics (``make timing-paths-bad`` shows the script stopping on a
       section without paths)
   * - ``make check-outline``
     - every shape of the final GDS and every rectangle of the abstract
       against the outline, every shape but the signal pins and the fill
       held half its layer's spacing inside it, and the fill its whole
       fill-to-other spacing, with the no-fill markers taken as markers
       (part of ``make checks``, after ``make views``)
   * - ``make check-density``
     - each layer's density with its fill in the final GDS, over the whole
       block and in every 800 um window stepped 100 um from either corner,
       against the kit's density rules, with TopMetal2 shown for information
       (part of ``make checks``, and ``make check-density-bad`` shows it
       failing)
   * - ``make density-deck``
     - the kit's own density deck on the final GDS, with each rule's markers
       and the run time (``build/ste/reports/density_deck``)
   * - ``make check-spares``, ``make check-revision-ties``
     - the spare groups' coverage and wiring and the revision cells on the
       final layout (part of ``make checks``, and ``make check-spares-bad`` and
       ``make check-revision-ties-bad`` show them failing)
   * - ``make spare-picture``
     - ``doc/images/spares.png``: the spare groups with the 150 um each
       reaches, the pin diodes and the revision cells
   * - ``make check-cases``
     - every layout check on its bad inputs in ``tests/cases``, with
       ``make check-outline-bad`` and ``make check-density-bad``
   * - ``make fill-timing``
     - sign-off's parasitics, slack, clock, electrical and power checks on a
       copy of the final layout with its fill joined to VSS, then
       ``check-ports`` and ``check-clocks`` on that run's parasitics at each
       corner, and every timing and power figure set beside the last sign-off
       run of the same layout (``build/ste/reports/fill_timing``)
   * - ``make power``, ``make power-breakdown``
     - sign-off's power and drop checks on the layout in ``build/ste``, and
       their split by unit, cell class, clock gate and SRAM access
   * - ``make check-probes``
     - the testbench's host and workload runs with the SRAM access and rule
       data probes bound in (part of ``make sims``, with
       ``make check-probes-bad``)
   * - ``make check-workload-same``
     - the testbench's workload from one seed in four states on the RTL, in
       Verilator on the RTL as sign-off builds it, and in two-state builds of
       the RTL and both netlists from sign-off's start states, with the
       digests and profile counts of every run in a table, and
       ``offset_mixed`` on the RTL in four states, in Verilator and in the
       two-state build, with the port digest of every run
       (``make check-workload-same-bad`` shows it naming a run on another
       seed, the Verilator run of a bench that draws twice in one call, and
       the Verilator ``offset_mixed`` run of a bench whose ports draw in
       their own clock processes)
   * - ``make check-reset-short``
     - the testbench's short port-reset run on the RTL
       (``make check-reset-short-bad`` shows it failing on a synchronizer
       whose first flop samples the pin)
   * - ``make ci``
     - the test command: testbench, coverage and mutants through sign-off, the
       flow through routing and repair, the early sign-off, equivalence of the
       final netlist, the floorplan check, the outline check on its bad cases,
       the update bench and the probes with their bad cases, the check that
       every random draw of the benches stands in a statement of its own
       (``make check-draws``), the workload run on a copy of the RTL that
       loses one record (``make check-workload-bad``), the short port-reset
       run, ``make check-workload-same``, the spare, revision-tie and delay
       cell checks, the count of added cells, and the revision run on a copy
       of the RTL at release 1.5's 0x02
       (``make check-revision-bad``), the fill step's bad case, and the
       density check on the filled GDS, each with its bad cases. The steps
       run in groups side by side: the function sign-off, the flow, the
       checks that need only the sources and the Verilator builds of the
       workload bench start together, and the layout checks and the density
       checks follow the flow in groups of their own, the workload comparison
       and its bad cases the flow and the builds. ``CI_CORES`` (every core by
       default) sets each group's threads, each step prints its start, end
       and time, and its log is in ``build/ci``

Release 1.7
-----------

Release 1.7 reads release 1.6's clock trees and hold cells as a production
block's are read before hand-off, and fixes what the flow set there. It
changes no pin, outline, limit, constraint or function, and no RTL but the
revision wrapper's value, 0x04. Its figures come from run 87, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 6e1a5a3, which
rebuilt the level from RTL to GDS and its views and gave ``SIGNOFF PASS ste:
29 passed``. The project's own checks, ``check-views`` and every simulation
passed in the same run. ``make fill-timing`` on the same layout (run 89)
gives the figures with the fill counted, and run 91 the clock level table,
the hold cell classes and the critical-path record of that layout
(``runs/31-release-1-7.rst``).

``make release`` from a clean checkout of commit 9a70294, which carries these
figures, applied the release bars and gave ``SIGNOFF PASS ste: 30 passed``
with the lock (2 of 2) and the record (19 of 19) compared, the same final DEF
(``4aff6984``) and GDS (``eb44125a``) as run 87, and every own check,
``check-views`` and simulation passing (run 88). ``make ci`` from a fresh
clone of commit abd2d07, through ``.ci/run`` with an empty home, ended ``ci: 31
passed, 0 failed`` in 17 minutes (1042 s), its longest chain the function
sign-off (run 90). The trial metal fix was made
again on this layout, moving revision bit 3, and signed off with its timing
with the fill, the density rules on its GDS and the project's layout checks,
of which ``check-spares`` fails, as it must, on the spare pins that the fix
uses (run 85, ``runs/29-metal-fix-1-7.rst``).

The documents were corrected after the release, with no change to the RTL,
constraints, flow or layout. The interface states the forwarded-clock edges
that a record and a drop count need, the host link's open rules, the overflow
floor of 7 records, the status read's place among records and the merge's
allowance under contention, and the design plan releases a port's read side
three core edges after its reset. The integration notes quote run 92,
``make signoff`` from a clean checkout of 09e182e, which rebuilt the same DEF
and GDS and gave ``SIGNOFF PASS ste: 30 passed`` with every own check,
``check-views`` and simulation passing, with its fill timing (run 93) and the
kit's stricter antenna deck on its chip (run 94). ``make ci`` from a fresh
clone of e51e5cb, which carries the corrected documents, ended ``ci: 31
passed, 0 failed`` in 1562 s (run 95, ``runs/32-release-1-7-checks.rst``).

Against release 1.6, release 1.7 changes the following
(``runs/26-clock-levels-1-6.rst`` to ``runs/31-release-1-7.rst``):

* ``make clock-levels`` gives the core_clk arrival at every level of the wide
  gated trees, by gate and by tap, and ``make hold-classes`` classes every
  hold cell by the path, mode, corner and step that needed it. Both were run
  on release 1.6 before any change (runs 80 and 81).
* The wide gated trees have a bounded span at every level, each buffer at the
  middle of its group's box, and the last level widens only until it is the
  last. Early tops and leaves are padded towards the group's mean, and the
  taps are balanced in three rounds. core_clk skew at slow is 0.324 ns against
  0.515 ns, and insertion 2.642 ns against 2.797 ns, with the trees' area at
  130,718 um2 against 130,492 um2 (J1, J2, L1 to L3).
* Hold repair makes up what it leaves with a delay cell at each end's own
  pin, in place of a second repair round, and the repair stage delays its
  ends at their pins alone, at its 0.07 ns margin. The global routes keep
  0.02 ns. Hold repair is 54,187 um2 against 86,946 um2 (J3, J5, L4).
* ``scan_order_by_leaf`` orders a chain's runs through a wide group by leaf
  and parent (``make check-scan-order``). The flow does not call it, since no
  hold cell serves a hop inside one gated group (J4).
* The tree stage reports the shift crossings from the FIFO storage into the
  read sides (J2).
* ``make ci`` keeps the workload bench's Verilator builds and makes them once,
  side by side with the flow (L6).
* The revision reads 0x04, and the trial fix moves bit 3 (J6).

Closed
~~~~~~

Figures are from runs 87 and 89 where an item names none. An item names its
case of the design review where it has one.

* Wide gated trees with a bounded span at every level and padding towards
  the group's mean, the taps balanced in three rounds (J1, J2, L1 to L3),
  hold cells classed by path and delayed at their ends' pins (J3, J5, L4),
  the scan order by leaf measured and left out of the flow (J4), the trial
  fix on 0x04 with its timing, density and own checks (J6, L5), CI's bench
  builds kept (L6), and revision 0x04.
* Host outputs at their pins, delay cells for delay only and the last repair
  with the fill counted (G1 to G5, K1 to K7), fill to the kit's density
  rules inside the outline (H1 to H3, F1 to F7, extra DRC rules and density
  deck on release 1.6's GDS), metal-only fixes, pin diodes, spares and the
  revision in metal (E1 to E8, I1 to I3).
* Power 40.6% below release 1.1 (P1 to P6, W1), every bin checked (W2), port
  resets (S10, S16, W5), the frozen outline, the views checked from the chip
  (W3, W4), DRC, LVS, antennas and static drop.

Open, not checked, or known
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold without the fill is +0.033 ns (+0.074 in release 1.6), on a capture
  count into its synchronizer in shift, which the repair stage, judging with
  the fill grounded, reads 0.055 ns better.
* Against the plan's bar, the host output and tracker gate taps' mean
  arrivals at slow rose 0.061 and 0.025 ns over release 1.6. Every other
  tap, the FIFO read taps among them, came 0.03 to 0.15 ns earlier.
* Of the global routes' 1,552 hold cells, 146 are needed on the final
  layout, and scan hops between gates or taps take 2,708 (32,607 um2).
* The wide trees' drive buffers span up to 2,621 um. Their median register
  spread rose from 0.080 to 0.107 ns, the worst fell from 0.300 to 0.184 ns
  (runs 80, 91).
* Setup with the fill is +0.853 ns, under the aim of release 1.6's +0.874:
  the upper rule compare into ``hits[3]``, driving 746 and 988 um from a
  ``buf_2`` and a ``buf_4`` (run 91). It rests on the 0.75 ns repair margin,
  and only the 0.42 um fill spacing was timed.
* Metal2 reaches 35.92% against the kit's global 35%, so a change that takes
  Metal2 fill away can break Mn.j.
* No extraction sees the Activ and GatPoly fill, and sign-off's density
  check is off, since it fails TM2.c, the chip's TopMetal2 minimum.
* Release 1.1's power reference (214.3 mW, run 45) came from the older
  workload.
* The static drop rose to 0.082% from 0.046% (release 1.6), untraced.
* The south band reaches 64.6% at placement and the center 64.4%, against
  65%, so netlist growth there breaks them.
* No simulation exercises the spare gates, which are tied and open.
* The trial fix's simulations and views were not run, and its
  ``check-spares`` fails, as it must, on the five spare pins that it uses
  (run 85).
* The critical-path record reads the flow platform's older Liberty, not the
  kit's that the checks read (0.169 against 0.210 ns on one hop, run 80).
* ``make check-views`` gives one input a long chip wire and checks no
  output's driver diffusion. Pin diodes stand up to 19.9 um from their cells
  (run 92), though each stage puts back those over 10 um, untraced.
* Two redundant mutant survivors (``u_merge.hold``,
  ``u_up_read_reset_sync.stage2``) have no test, and ``ste_clock_gate`` stays
  out of the mutant draw, since its latch races.
* ``reset_short`` runs without cell timing, so the flops' own minimum pulse
  width is not checked (W6). The 48 ns minimum stands.
* Only ``make check-views`` times ``scan_en`` between shift and capture, on
  the slow and fast views, with 1.30 ns of hold to spare at the slow corner
  against the tester's budget (run 87).
* ``make check-draws`` finds a generator by its name, ``make
  check-workload-same`` compares the simulators from seed 1 only, and
  ``fclk_running`` and ``ready_mode`` are written while others read them.
* Record latency is 15.84 to 16.81 cycles in simulation and 17.94 in the
  computed worst case, against 18.
* A record 144 ns ahead of a port reset is sure to be counted only while the
  merge is idle. The interface's one core cycle more for each slot given to a
  command or to another record of either port is derived from the merge, not
  simulated.
* The probe and update benches run on RTL only.
* Clock gates on the latency fields and valid flags, a third SRAM half and
  the trees' padding were left out (2 to 3 mW each, runs 32 to 45).

Release 1.6
-----------

Release 1.6 reads release 1.5's layout from its worst paths and fixes what the
flow, not the design, set there. It changes no pin, outline, limit or function,
and no RTL but the revision wrapper's value, 0x03. Its figures come from run
71, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
36e5920, which rebuilt the level from RTL to GDS and its views and gave
``SIGNOFF PASS ste: 29 passed``. The project's own checks, ``check-views`` and
every simulation passed in the same run. ``make fill-timing`` on the same
layout (run 72) gives the figures with the fill counted, and run 73 the group
table, the critical-path record and the added cells of that layout
(``runs/25-release-1-6.rst``).

``make release`` from a clean checkout of commit 55a1dfa, which carries these
figures, applied the release bars and gave ``SIGNOFF PASS ste: 30 passed``
with the lock and the record compared (run 74). It rebuilt the same final DEF
(``ed35be66``) and GDS (``c6e3ca28``) and passed every own check,
``check-views`` and simulation. ``make ci`` from a fresh clone of commit
032ddad, through ``.ci/run`` with an empty home, ended ``ci: 26 passed, 0
failed`` in 31 minutes (1849 s), with the release run and the trial sign-off
beside it (run 76). With the delay cell check, the count of added cells and
their bad cases among its steps, ``make ci`` from a fresh clone of 39c2cbd
ended ``ci: 30 passed, 0 failed`` in 34 minutes (2068 s), with the kit's
extra rules and density deck running beside it (run 79). The kit's density
deck passed on the release GDS with only the chip's TM2.c marked (run 77), and
its 862 main and extra DRC rules found no marker there (run 78). The trial metal fix was made again on this layout and
signed off (run 75, ``runs/24-metal-fix-1-6.rst``).

Against release 1.5, release 1.6 changes the following
(``runs/21-path-groups.rst`` to ``runs/25-release-1-6.rst``):

* The 66 host output registers stand in a fence under the host pins, with a
  core_clk tap of their own. The host outputs keep 1.450 ns of setup with the
  fill counted, against 0.643 ns (G1, K1).
* Delay cells are barred from every repair but hold, hold cells are moved
  beside the loads that they delay, and a delay cell whose loads lie far
  apart gets a buffer. ``make check-delay-cells`` holds each to a wire length
  from its drive (K2).
* A drive-1 gate that has no stronger kind, on a net over 200 um, gets a
  buffer beside it from the clock-tree stage on. The rule compare's
  ``nand4_1`` on 82 fF is gone from its worst path (K3).
* The fill stage comes before the repair stage, which judges its paths on
  parasitics with the fill grounded, draws the fill again after its changes
  and adds Metal1 fill last. Setup with the fill counted is +0.874 ns against
  +0.643 ns (G2, G4, G5, K5).
* ``make cell-classes`` gives the cells that the flow adds by class. The wide
  gated trees take ``sg13g2_buf_8`` leaves in place of ``sg13g2_buf_16``
  (0.091 against 0.154 mm2), and placement's hold buffers are taken out
  before the trees. The added area fell from 0.672 to 0.649 mm2, and the south
  band from 64.8% to 64.7% (K4).
* ``make timing-paths`` gives a table of path groups and each group's stages
  (K6). The README is short, and this document holds the history (K7).
* The revision reads 0x03 (G3).

Closed
~~~~~~

An item names its case of the design review where it has one.

* The worst paths of release 1.5 closed at their causes (G1 to G5, K1 to K7),
  with setup at +0.874 ns with the fill counted.

* Metal fill to the kit's density rules (H1, F1, F3, F5, F6). The flow fills
  Metal1 to Metal5 and TopMetal1, and the GDS step draws the Activ and
  GatPoly fill and the no-fill markers. Every window and global rule of the
  block's own layers is met at a 100 um window step (``make check-density``,
  seen to fail with one window's Metal3 fill taken out and with no fill), and
  the kit's density deck marks only TM2.c, the chip's TopMetal2 (run 62).
  The fill stands its whole fill-to-other spacing inside the outline
  (``make check-outline``, seen to fail on fill at half a spacing). Fill
  stays off the spare pins and unused revision ties (``make check-spares``
  and ``make check-revision-ties``, seen to fail with fill over such a pin).
* No-fill markers (F2) on Activ, Metal1 to Metal5 and TopMetal1 over the
  outline, none on GatPoly. Sign-off's DRC and LVS pass on the filled GDS
  (run 63).
* Timing with the fill counted (F7). The final extraction and the views
  count the fill as grounded metal, and every timing target holds on
  sign-off's extraction of a copy with the fill grounded (run 64).
* CI time (H4). ``make ci`` runs the function sign-off, the flow and the
  source checks side by side, and the layout, fill, workload and workload
  bad-case groups after the flow. From a fresh clone it took 1811 s with 26
  steps. The workload comparison's bad cases (1518 s, two Verilator builds
  one after the other) and the function sign-off (1292 s) bind it.
* The kit's extra DRC rules on the filled release GDS (H2): 862 rules of the
  main and extra decks, no marker, in 93 minutes (run 60, through
  ``signoff/extra_rules.toml``).
* The same commit gives the same fill. Two clean builds of 0677caa gave the
  same final DEF and a byte-identical GDS (runs 60 and 63).
* ``offset_mixed`` gives the same run in both simulators (H3,
  ``runs/17-offset-mixed.rst``). Where both forwarded clocks rose at the same
  picosecond, first at 22321.281 ns from seed 1, the testbench's two port
  processes drew from one generator in the order that each simulator chose,
  and from 116033.847 ns they sent different records. The testbench now
  takes the edges of one time step in one process, downstream first, and its
  host driver has a generator of its own. No RTL changed.
* A metal-only fix on the filled layout (F4). The trial fix of release 1.4,
  made again on a copy of a filled layout of this release, kept the Activ,
  GatPoly and Metal1 fill and the no-fill markers as released and took away
  one Metal3 fill shape beside its new wires. ``make check-gds-base`` found
  every layer below Via1 and every marker equal, fill included, and fails on
  a shortened Metal1 fill shape, a missing Activ fill shape and a cut Metal3
  marker. Its sign-off gave ``SIGNOFF PASS metal_trial: 30 passed`` (run 57,
  ``runs/18-metal-fix-fill.rst``). Made again on the release layout itself,
  it took away two Metal2, two Metal3 and one Metal4 fill shape, kept the
  base layers equal, and gave ``SIGNOFF PASS metal_trial: 31 passed`` with no
  frozen change (run 66).
* Antenna diodes at every input pin and the pins' antenna areas in the
  abstract (I1). ``make check-views`` routes a 600 um chip wire to an input
  and checks antennas with the abstract's values (654 of the 40,308 that the
  diode allows), and fails on an abstract without the inputs' diffusion. The
  kit's stricter antenna deck gave no marker on that chip with the block's
  GDS in it (1568 s).
* Spare cells (I2, E1 to E4). 69 groups leave no logic cell more than
  142.5 um from a spare, every group is complete and its flops live, the
  ties carry 8 loads at most, and no region exceeds 64.8%
  (``make check-spares``, seen to fail with a group removed and with a
  spoiled group).
* The revision set in metal (I3). It reads 0x02 from tie cells side by side,
  each bit reached by a Via1 and Metal2 (``make check-revision-ties``, seen
  to fail without an unused tie cell, with a pair apart and with Metal1 at a
  pin), and it is read on the RTL and both netlists
  (``make check-revision-bad``).
* Setup and hold above release 1.3's without the fill, +0.903 and
  +0.086 ns (E7).
* Every revision bit can be moved by a fix (E8). Routing keeps Metal2 off
  the unused tie cells, and ``make check-revision-ties`` fails where another
  net's Metal2 covers one.
* A trial metal-only fix on a copy of the release database (E5), see
  ``runs/16-metal-fix-trial.rst``.
* Power at full rate with every update unit busy, 40.3% below release 1.1 in
  the same window with the fill counted (run 64, 40.8% in release 1.4), from
  the two changes of release 1.2 (review cases P1 to P6), with the cause of
  release 1.2's idle profile 2 found in the bench and fixed there (W1).
* One seed gives the same configuration, counts and pin events on the RTL in
  both simulators and on both netlists from every start of sign-off's, for
  the workload and for ``offset_mixed`` (``make check-workload-same``, seen
  to fail on a run on another seed, on a bench that draws twice in one call,
  and on a bench whose ports draw in the processes that their own clock
  edges wake).
* The workload checks every bin of all three profiles against the model
  (W2), seen to fail on a copy of the RTL that loses one record in profile 2.
* Setup and hold in both modes at the slow, typical and fast corners, with
  5% OCV, and every port budget, drive and load of the locked limits.
* The SRAM access rule and the rule-data hold, checked against every SRAM
  enable by the update bench (``make check-update``) and by probes in the
  top-level runs (``make check-probes``), each seen to fail on a copy of the
  RTL without the saving.
* Port reset at a core edge (review case S10). A port reset in mid-traffic,
  at any phase and with its forwarded clock stopped, loses at most the
  records in flight and never counts one damaged or twice.
* Port reset pulses of 0.2 to 47.9 ns (S16, W5) at phases across both clocks
  with traffic running. Each resets the port, loses at most the records in
  flight, adds at most one overflow and lets records in again within 64 ns,
  on the RTL and on both netlists in sign-off.
* Count, bytes and latency-sum saturation, and forwarding in every order of
  records and reads on one bin, by the update bench against the model.
* The frozen outline of 4612.32 by 1028.16 um and the pins of release 1.0,
  with every shape of the GDS but the signal pins half its layer's spacing
  inside the outline (``make check-outline``, seen to fail on release 1.1's
  GDS).
* Hand-off views proven from the integrator's side (``make check-views``),
  with the capture ports within a few ps of the flat figures, the 48 ns
  minimum reset pulse in every functional model, the clear arcs from each
  reset to the outputs that it clears (W4) and the ``scan_en`` checks against
  ``scan_clk`` in every shift model (W3), the last two within 15 ps of the
  flat layout at the slow and fast corners.
* DRC and LVS of the kit's decks on the filled GDS, antennas, the power grid
  and static drop.

Open, not checked, or known
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at the slow corner is +0.874 ns with the fill counted as grounded
  metal and +0.911 ns without it. With the fill the downstream FIFO's read
  select sets it (``u_dn_fifo.output_record[20]``), a path that carries two
  hold cells of the read pointer's other loads (0.70 and 0.46 ns) and a
  ``buf_2`` stage on 245 fF, and without it an SRAM read, whose one stage is
  the macro's 6.91 ns clock-to-output. Fill stands 0.42 um from signal
  wiring, the kit's minimum, because Metal2 needs it for its global density.
  No other spacing was timed. The figure rests on the repair stage's margin
  of 0.75 ns (``runs/15-release-1-4.rst``).
* core_clk skew is 0.515 ns against the 0.6 ns target and insertion 2.797 ns
  against 3.0 ns (0.373 and 2.636 ns in release 1.5), because the wide gated
  trees' ``sg13g2_buf_8`` leaves spread more than the ``sg13g2_buf_16`` ones
  did. Hold without the fill is +0.074 ns against +0.086 ns.
* Hold cells beside their loads lose the delay that a long wire gave, so hold
  repair adds 6,805 cells and 0.087 mm2 against 0.066 mm2 in release 1.5.
  The placer's trial repairs and setup repair both name their buffers
  ``rebuffer``, so the table of added cells cannot tell them apart.
* Metal2 reaches 35.61% of the block against the kit's global 35%, so any
  change that takes Metal2 fill away (a larger keep-out, a wider clock
  spacing, a fix that takes much fill) can break Mn.j.
* The Activ and GatPoly fill is not in the database, so no extraction sees
  it. It lies only in the SRAM halos and the gaps without rows.
* Sign-off's density check stays off (``signoff/ste.toml``), because it
  fails TM2.c, the global TopMetal2 minimum, which is the chip's. The block's
  own layers are held by ``make check-density`` and were run once through
  the kit's density deck (run 62) and through ``signoff/density.toml``
  (run 61).
* The power reference of release 1.1 (214.3 mW, run 45) was measured on the
  workload before the testbench's host driver got its own generator, whose
  traffic stretch was 8005 to 104029 ns. Release 1.5's figure is on the new
  workload.
* The static drop at full rate is 0.046% on VDD and VSS, against 0.086% for
  release 1.5, 0.069% for release 1.3 and 0.059% for release 1.1 in the same
  window. Neither the rise of releases 1.4 and 1.5 nor this fall was traced.
* The south band reaches 64.7% at placement against the 65% limit, with
  8,390 um2 of spares and 746 um2 of pin diodes in it, and one SRAM channel of
  profile 2 64.4%, so any netlist growth that lands there breaks them.
* The spare gates are tied and open, so no simulation exercises them. The
  trial metal fix used one gate and one flop. The spare flops' data is tied
  low and their outputs go only to the next scan input.
* The trial fix was made again on release 1.6's layout (run 75,
  ``runs/24-metal-fix-1-6.rst``) and signed off without the fill, as
  sign-off extracts, so its timing with fill was not measured, and the kit's
  density rules were not run on its GDS. Its sign-off found no locked files
  beside its worktree, so the lock check did not apply there. The stage's
  fallback that routes with the fill set aside has run only on a forced
  scratch copy. The project's own checks, simulations and views were not run
  on the fix.
* Only one input carries a long chip wire in ``make check-views``. The
  outputs' driver diffusion is written and compared with the layout, but no
  chip net checks it. The abstract gives each pin's gate and diffusion area
  on the highest layer that its net uses inside the block, as the abstract
  writer does, not on the pin's own layer.
* Two mutant survivors have no test, the same as in releases 1.1 to 1.3.
  ``u_merge.hold`` in the slot grant repeats guards that the held FIFO write
  sides and ``host_in_ready`` give during the clearing walk, so no input
  reaches it. The core-reset clear of ``u_up_read_reset_sync.stage2`` is
  redundant, because the first stage, cleared by the same reset, empties it
  at the next edge and the read side is on the core reset as well.
  ``ste_clock_gate`` is kept out of the mutant draw, since its kit latch
  races when read as plain logic.
* ``reset_short`` runs without cell timing, so every pulse clears a port's
  flops in full and the flops' own minimum pulse width is not checked (W6).
  The interface's 48 ns minimum stands.
* ``scan_en`` is held at 1 in sign-off's shift mode and at 0 in the
  functional mode, so its checks between shift and capture are timed only by
  ``make check-views``. It needs 1.90 ns of hold after ``scan_clk`` at the
  block's pin at the slow corner, which the tester's budget covers with
  1.20 ns to spare (run 55, as the integration notes give it). The first
  release 1.4 layout (run 52) needed 1.93 ns, with 1.17 ns to spare.
  ``make check-views`` compares the slow and fast views, not the typical one.
* ``make check-draws`` finds a generator by its name (any name holding
  ``random``, and the ``$urandom`` calls), so a generator named otherwise
  would pass it unread. ``make check-workload-same`` compares the two
  simulators at the pins for the workload and ``offset_mixed`` from seed 1
  only. The other runs of the testbench gave equal port digests in both once,
  on the RTL (``runs/17-offset-mixed.rst``). The testbench's main sequence
  still writes ``fclk_running`` and ``ready_mode`` at times when other
  processes read them, and neither differed between the simulators.
* The record-latency limit of 18 core cycles holds at 15.84 to 16.81 cycles
  in simulation. With forwarded-clock insertion and a synchronizer that
  resolves a cycle late, the computed worst case is 17.94 cycles.
* A record whose last beat reached the pins 144 ns before a port reset is
  sure to be counted only while the merge is not busy with the other port or
  with commands. With 12 to 15 rule writes queued the testbench saw such
  records lost.
* The probes bench, the access probes and the update bench reach inside the
  RTL, so they run on the RTL only. The testbench runs on the netlists in
  sign-off.
* Clock gates on the latency fields and the tracker's valid flags (2.2 mW), a
  third SRAM half for the low byte count, and the clock trees' padding were
  judged from the power record and left out (about 2 to 3 mW each). With
  every unit busy no larger optional cause shows. The count half's SRAMs
  (46.2 mW) serve every record, and the core_clk tree takes 16.0 mW.

Release 1.5
-----------

Release 1.5 fills the block to the kit's density rules in its own flow, times
it with the fill counted, and tells the integrator what the chip may still
fill. It changes no function and no RTL. Its figures come from run 63,
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0677caa, which rebuilt the level from RTL to GDS and its views and gave
``SIGNOFF PASS ste: 29 passed``. ``runs/signoff.csv`` holds its figures, and
``signoff/pending`` is empty. The project's own checks, ``check-views`` and
every simulation passed on the same layout in that run. Sign-off's extraction
leaves fill out, so the timing and power figures with the fill counted come
from ``make fill-timing`` on the same layout (run 64).

``make release`` from a clean checkout of commit 3f13614, which carries these
figures, applied the release bars and gave ``SIGNOFF PASS ste: 30 passed``
with the lock and the record compared (run 65). It rebuilt the same final DEF
and GDS and passed every own check, ``check-views`` and simulation. ``make
ci`` from a fresh clone of commit ce2ebaf, through ``.ci/run`` with an empty
home, ended ``ci: 26 passed, 0 failed`` in 30 minutes (1811 s), with a
``make release`` and a trial sign-off running beside it.

Against release 1.4, release 1.5 changes the following
(``runs/19-metal-fill.rst`` and ``runs/20-release-1-5.rst``):

* A fill stage after the repair stage fills Metal1 to Metal5 and TopMetal1,
  clear of every spare pin and unused revision tie, 0.42 um from signal
  wiring and 1.0 um from clock wiring. A step on the merged GDS draws the
  Activ and GatPoly fill outside every cell and macro, and the kit's no-fill
  markers over the outline on Activ, Metal1 to Metal5 and TopMetal1. The same
  commit gave the same GDS in two clean builds.
* Every window and global density rule of a layer that the block draws
  passes on the filled GDS (``make check-density``, at a window step of
  100 um, and the kit's density deck). Sign-off's density check is off in
  ``signoff/ste.toml``, because on the filled layout it failed only TM2.c,
  the global TopMetal2 minimum of the chip, whose layer the block does not
  draw.
* The final extraction counts the fill as grounded metal, so the flow's
  timing and the hand-off views carry it, and ``make fill-timing`` gives
  sign-off's figures with the fill counted. The fill takes 0.26 ns of setup
  at the slow corner and adds 1.2 mW.
* The kit's extra DRC rules ran once on the filled release GDS through
  ``signoff/extra_rules.toml`` and found no marker (run 60).
* The testbench takes both capture ports' edges of one time step in one
  process, so ``offset_mixed`` gives the same run in both simulators, and
  ``make check-workload-same`` compares it (``runs/17-offset-mixed.rst``).
  The host driver has its own generator, so the workload's traffic stretch
  is now 7998 to 104022 ns.
* ``make ci`` runs its steps in groups side by side, and came back to
  30 minutes from 44 with four more steps (H4).
* The metal fix stage takes away fill on Metal2 and above only where a fix's
  new wires need room, and a fix's GDS takes the Activ and GatPoly fill and
  the markers from the release (``runs/18-metal-fix-fill.rst``).

The figures with the fill counted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture-port and clock figures of the README's targets come from the
project's own checks on the release layout with the flow's extracted
parasitics, which carry the kit's via resistance and count the fill as
grounded metal. Sign-off's extraction leaves fill out, so its own slack and
power figures (run 63, in ``runs/signoff.csv``) are those of the layout
without fill, and ``make fill-timing`` takes them again on a copy with the
fill joined to VSS (run 64). On that copy's parasitics the capture-port and
clock checks give figures within 6 ps of the flow's
(``runs/20-release-1-5.rst``).
Against release 1.4, the fill adds 23 and 22 ps to the capture insertion
delays and 40 ps to core_clk's, and takes 0.26 ns of setup at the host
outputs, whose paths run through the hold delay cells of their budget into
long wires.

Release 1.4
-----------

Release 1.4 adds three things to the base layers for a production top: an
antenna diode on every input pin with the pins' antenna areas in the abstract,
69 groups of spare cells, and a design revision that a via sets. The layout
was rebuilt from the floorplan and closed again at every target. The only RTL
change is the revision wrapper ``ste_revision`` (0x02). Its figures come from
run 55, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit a31faa7, which gave ``SIGNOFF PASS ste: 29 passed`` with every own
check, ``check-views`` and simulation passing. Setup was +0.903 ns at the slow
corner, hold +0.086 ns at the fast corner and the power 126.9 mW. ``make
release`` from a clean checkout of commit a29945f gave ``SIGNOFF PASS ste: 30
passed`` with the lock and the record compared (run 56) and rebuilt the same
final DEF. Runs 52 and 53 had recorded and released a first layout, on which
the trial metal fix could move only three of the eight revision bits. They
are superseded (``runs/15-release-1-4.rst``).

Against release 1.3, release 1.4 changes the following:

* Every one of the 223 signal input bits, the clock inputs included, has an
  ``sg13g2_antennanp`` beside the first cell that its pin drives, and every
  signal pin of the abstract carries its gate and diffusion areas from the
  routed layout. ``make check-views`` routes a 600 um chip wire to an input,
  which breaks the kit's ratio without the diode, and checks antennas with
  the abstract's values (``runs/14-pin-antennas.rst``).
* 69 spare groups, placed and fixed before the design, leave no logic cell
  more than 150 um from one (142.5 um at most). Each holds seven kinds of
  gate, two open antenna diodes and two live scan flops on their domain's
  clock, reset, ``scan_en`` and chain (``make check-spares``).
* The identity register's revision comes from a tie-high and a tie-low for
  each bit, side by side, and a via sets it. Release 1.4 reads 0x02
  (``make check-revision-ties``). Routing keeps Metal2 off each bit's unused
  tie cell, so a fix can move every bit.
* The ECO stage repairs the routed layout to 0.75 ns of setup and 0.07 ns of
  hold at the SRAM inputs, which keeps setup and hold above release 1.3's.
* One metal-only fix was tried on a copy of the release database with the
  flow's metal-only stage (``runs/16-metal-fix-trial.rst``). It is not
  released.

Release 1.3
-----------

Release 1.3 keeps the RTL, the outline, every pin and the layout of release
1.2, and its final DEF is release 1.2's, byte for byte. Its figures come from
run 46, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 8b1cae4, which rebuilt the level from RTL to GDS and its views and gave
``SIGNOFF PASS ste: 29 passed``. The project's own checks, ``check-views`` and
every simulation passed on the same layout in that run, ``make
check-workload-same`` among them. ``make release`` from a clean checkout of
commit 68810e0 gave ``SIGNOFF PASS ste: 30 passed`` with the lock and the
record compared (run 47) and rebuilt the same final DEF.

Against release 1.2, release 1.3 changes the following
(``runs/13-release-1-3.rst``):

* The workload counts every record in all three profiles, with a fixed
  capture setting whose keys spread the records over 511, 501 and 198 bins,
  and then reads back all 1,536 bins and compares each with the model. The
  share of records with a latency (23.6%) and of records that exercise
  forwarding (26 to 30% in each unit) stay as they were.
* Power is given with every update unit busy: 124.4 mW over the traffic
  stretch (8005 to 104029 ns), against 214.3 mW for release 1.1 in the same
  window, 42.0% less. Release 1.2's 107.5 mW was taken with update unit 2
  idle.
* Profile 2 was idle in sign-off's runs and busy in the simulator's own from
  the same seed, because the bench drew a profile's five fields as the
  arguments of one call and the two simulators evaluate them in different
  orders. Every draw of the benches now stands in a statement of its own
  (``make check-draws``), and ``make check-workload-same`` shows that the
  workload configures and counts the same in 15 runs: four states, Verilator
  as sign-off builds it, and two-state builds of the RTL and both netlists
  from each of sign-off's starts.
* Each shift model has setup and hold checks of ``scan_en`` against
  ``scan_clk``, and each functional model a clear arc from each reset to the
  outputs that it clears. ``make check-views`` holds both to the flat layout.
* The testbench run ``reset_short`` drops the port resets for 0.2 to 47.9 ns
  at phases across both clocks with traffic running, in place of the second
  host run, and sign-off runs it on both netlists.

Release 1.2
-----------

Release 1.2 takes the power over the workload's traffic stretch, where both
ports run at full rate, and cuts it with two RTL changes (review cases P1 to
P6): the rule data hold (32335dc), which keeps the rule flops' data inputs at
zero outside rule writes, and the split SRAM access of the update units
(78489de), which reads and writes the latency half only for a record with a
latency and skips a read that forwarding replaces. The flow now extracts with
the kit's via resistance (34780a6), and the east-most VDD strap moved
1.68 um west, so that it ends 2.0 um inside the east edge, more than half of
TopMetal1's spacing (9187600). Its figures come from run 42, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 91d267b, which
rebuilt run 40's final DEF byte for byte and gave ``SIGNOFF PASS ste: 29
passed``, with +0.727 ns of setup, +0.061 ns of hold and 107.5 mW against
174.3 mW for release 1.1 in the same window. The 107.5 mW was taken with
update unit 2 idle and is superseded by release 1.3's figure. ``make release``
from a clean checkout of commit ad6a152 gave ``SIGNOFF PASS ste: 30 passed``
(run 43) and rebuilt the same final DEF. The kit's extra DRC rules ran once on
its GDS and found no error (``runs/12-power.rst``).

Release 1.1
-----------

Release 1.1 keeps the RTL, the constraints, the function, the outline and
every signal pin of release 1.0, and changes the layout flow, the views and the
checks only (``runs/11-release-1-1.rst``):

* The core is inset from the die by 1.44 um on the west and east, 1.68 um
  on the south and 2.10 um on the north, so every shape of the GDS and every
  rectangle of the abstract lies inside the outline (``make check-outline``,
  seen to fail on release 1.0's GDS with 24 misses). The abstract's own
  obstructions stand, and the keep-off distance of release 1.0 is gone.
* Timing repair no longer inserts ``sg13g2_buf_1`` or ``sg13g2_inv_1`` and
  sizes up drive-1 cells on nets over 200 um, and each update unit's SRAM
  word registers are held in the channel of their own SRAMs for the first
  placement. That found and fixed the cause of the update loop's lost margin
  (``runs/10-update-loop.rst``) and took setup from +0.387 ns to +0.893 ns.
* The Liberty models give each reset's 48 ns minimum low pulse width, which
  ``make check-views`` reads back, and ``make timing-paths-bad`` shows the
  critical path script stopping on a section without paths.

Its figures come from run 30, ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit b6a9e63, which gave ``SIGNOFF PASS ste: 28 passed``.
``check-views`` failed in that run, because it still asked for supply straps
over the whole height of the die. Commit 6471547 bounds them to the rows of the
inset core, and ``check-views`` then passed on run 30's views. ``make
release`` from a clean checkout of commit 903ce1e gave ``SIGNOFF PASS ste: 30
passed`` with the lock and the record compared (run 31) and rebuilt a final DEF
byte-identical to run 30's. The kit's extra DRC rules ran once on the layout
and found no error.

Release 1.0
-----------

Release 1.0 is the first release of the block. Its figures come from run 18,
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
0aa946c, which rebuilt a final DEF byte-identical to run 17's and gave
``SIGNOFF PASS ste: 28 passed``, with +0.387 ns of setup and +0.085 ns of
hold. ``make release`` from a clean checkout of commit 6be1b63, which added
the documents and the record, gave ``SIGNOFF PASS ste: 30 passed`` with the
lock and the record compared (run 19) and rebuilt the same final DEF byte for
byte. The kit's extra DRC rules ran once on the release layout and found no
error (``runs/08-release-closure.rst``).
