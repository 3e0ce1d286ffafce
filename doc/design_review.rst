Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second pass over the plan, and
the writing of the specification, found more cases. Every case below was
accepted and the plan or the specification fixed. No requirement was eased.
The last column names the testbench run (``+test=NAME``) or the flow report
that covers the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The host drops ``host_out_ready`` in the cycle a response beat is shown.
       A ready registered at the pin still reads 1, so the next beat is loaded
       and the shown one is lost after its bin was cleared.
     - high
     - ``host_out_ready`` is the unregistered load enable of the output
       registers. ``host_in`` has a two-entry skid buffer, so
       ``host_in_ready`` comes from a register.
     - ``host``
   * - R2
     - Both ports run at line rate when ``core_rst_n`` is released. The merge
       takes nothing during the 512-cycle walk and each FIFO overflows by
       about 195 records.
     - medium
     - The walk is part of core reset and holds each FIFO write side in reset.
       Records before the recovery time are not accepted. The interface
       document gives the recovery time.
     - ``reset_core``
   * - R3
     - A stage is added between the add and SRAM port B. A write then lands
       on the edge of the read of the record four slots later, which three-deep
       forwarding does not cover.
     - medium
     - SRAM read to write distance fixed at three, equal to the forwarding
       depth. Spare cycles go only ahead of the SRAM read.
     - ``host``
   * - R4
     - A read with clear right after core reset reads power-up data before the
       walk reaches its bin, and its write collides with a walk write.
     - high
     - No merge slot and ``host_in_ready`` low until the walk's last write has
       been issued.
     - ``reset_core``
   * - R5
     - scan_mode holds only the synchronizer outputs inactive. The
       synchronizer flops are in the chains with the raw reset on their
       clears, so with a reset pin low every shifted bit reads 0.
     - high
     - scan_mode forces every asynchronous clear inactive, the synchronizers'
       own included.
     - ``make check-scan``, a shift through every chain with every reset pin
       low
   * - R6
     - ``dn_rst_n`` is released just before an fclk edge while the neighbor
       sends. Beat 0 falls inside the reset and the last beat pairs with zeros.
     - medium
     - First-beat flag in the capture unit. A last beat without a first beat
       is dropped. It counts as malformed, unless it is the first beat after
       the reset and so the tail of the cut record.
     - ``reset_ports``, ``malformed``
   * - R7
     - The host sends 16 reads with clear and holds ``host_out_ready`` low.
       The pipeline cannot stall, so bins are cleared while their responses
       have nowhere to go.
     - high
     - The command unit reserves room for the whole response before a read
       enters the merge, and ``host_in_ready`` is low while no room is free.
     - ``host``
   * - R8
     - The walk and the read with clear write all zeros, so the minimum
       latency stays 0 for good.
     - medium
     - Cleared word with minimum 0xFFFF. Only records with a latency update
       sum, minimum and maximum.
     - ``host``, ``tracker``
   * - R9
     - The classifier fills the center region to 71% at 64 rules and 78% at
       72, while the band is near 25%.
     - high
     - Rule store in two halves, each with its own registered field vector,
       spread into the band beside the center. Command unit, key profiles and
       tracker logic in the band. Per-region area table.
     - placement density map and region utilization report
   * - R10
     - An 80 um channel minus halos cannot hold two 32-bit slices, the tie
       cells of the unused SRAM pins and the hold cells.
     - high
     - 90 um channels, halos of 5 um on the pin edge and 10 um elsewhere,
       increment staging in the band.
     - placement density map of the channels
   * - R11
     - SRAM input hold needs 0.34 to 0.40 ns at fast and 0.85 to 1.04 ns at
       slow, against about 0.2 and 0.4 ns from a shared local tree.
     - medium
     - SRAM clock pins about 0.5 ns ahead of the registers around them, delay
       cells on the macro's side of each input.
     - hold slack on SRAM inputs at both corners, clock report with the SRAM
       offset
   * - R12
     - During the walk each port delivers about 205 records into an 8-record
       FIFO, and the plan states no behaviour for them.
     - medium
     - As R2. Traffic starts after the recovery time, and the reset runs check
       that nothing arriving during reset or the walk is counted.
     - ``offset_fast``, ``offset_slow``, ``reset_core``
   * - R13
     - About 530 nets cross the band west of the center against 510 to 583
       usable Metal3 tracks.
     - medium
     - Metal5 counted in the band with its straps at a wide pitch, one
       read-response bus shared by the three profiles.
     - global-route congestion map of the band

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The front end sends beat 0 of record A, abandons it and then sends
       record B whole. B's first beat is dropped as malformed, the flag stays
       set, and B's last beat completes a record of A's dwords 0 and 1 and B's
       dword 2.
     - high
     - A second beat without last counts one malformed record, replaces the
       held beat and keeps the flag set.
     - ``malformed``
   * - S2
     - A 512-byte read is answered by two completions. Clearing the valid flag
       on the first leaves the second without latency. Never clearing it lets
       a completion of a lost request with the same tag match the old entry.
     - high
     - The flag is cleared by the final completion, found from byte count,
       lower address and length, or by a completion without data.
     - ``tracker``
   * - S3
     - A latency of 70,000 ticks truncates to 4,464 in a 16-bit minimum. The
       24-bit count wraps after 0.17 s on one bin and the host cannot tell.
     - medium
     - Every sum saturates, and the latency is clamped to 16 bits ahead of the
       minimum and maximum, computed before the add-and-forward loop.
     - ``tracker`` (clamp and latency sum), and ``make check-update``, a bench
       of the update pipeline alone that drives count, bytes and latency sum
       across full scale from preloaded words, back to back through the
       forwarding path, against the model's update function
   * - S4
     - A core reset arrives in the middle of a 3-beat rule write. After the
       walk the held value beat is taken as a header.
     - medium
     - A core reset discards partial commands and responses. The first beat
       after it is a header, and the integration notes tell the host to
       restart its packet state with the reset.
     - ``reset_core`` (resets in mid-command and mid-response)
   * - S5
     - One FIFO holds a backlog while the other port is idle. Taking the merge
       queues in queue order then puts later records from the other port ahead
       of earlier ones.
     - medium
     - Each record carries an arrival stamp taken when the read side first
       sees it, and the merge takes the smaller stamp.
     - ``offset_fast``, ``offset_slow``, ``offset_mixed``
   * - S6
     - The merge sits 2.3 mm from each FIFO. A pop decided at the merge cannot
       reach the FIFO read side and return data in one cycle.
     - medium
     - Credit flow. The read side pops into its output register while it holds
       a credit, and the merge returns one as each record leaves its 4-entry
       queue.
     - ``workload``
   * - S7
     - Both ports at full rate fill every merge slot, so a command waits for
       ever.
     - low
     - A command that has waited 32 cycles takes the next slot. At line rate
       the FIFOs absorb the slot.
     - ``reset_ports`` (both ports at full rate with commands waiting: worst
       wait 32 cycles, measured by the probes in the merge and from response
       times at the pins), ``tracker`` (equal stamps merged downstream first)
   * - S8
     - A status read answered at once overtakes the response of a counter read
       that is still in the pipeline.
     - low
     - A status read is answered only after every earlier counter read has
       returned.
     - ``host``
   * - S9
     - Both forwarded clocks at 300 ppm fast with full-rate traffic bring
       1.0003 records per core cycle, more than the merge can take, and the
       FIFOs overflow after some 25,000 cycles.
     - low
     - None needed. Full rate is a stress case at nominal clocks. Line rate
       for minimum-size TLPs is 0.8 records per core cycle, well below it.
     - ``workload``, ``offset_fast``
   * - S10
     - A port reset is asserted asynchronously in the cycle in which a record
       of that port moves from the merge queue into the merge register, which
       is on the core reset. The register can capture a half-cleared record.
     - high
     - The port reset reaches the core side through a synchronizer that
       asserts and releases it at a core edge and acts through the D inputs
       of the control registers. The write side still clears at once, its
       FIFO words have no reset, and the write pointer and port counts cross
       through three flops. The plan's port reset window gives the cycles.
     - ``reset_ports``: the pin falling every 0.25 ns across two core cycles
       with both ports at full rate, 203 falls with records in the window
       between the two clears, the clock stopped 0 to 7 cycles before the
       fall, and probes that the read side changes only at core edges and
       the merge register holds only whole records. The probes failed on the
       RTL before the change (338 changes off a core edge).

Port reset review
-----------------

The S10 change was reviewed from the requirements, the plan and the
interface document alone, before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S11
     - The plan's list of what the read-side reset clears leaves out the FIFO
       credit counter and the merge queue's credit flag. Left on the core
       reset, a port reset with credits outstanding leaks them until the port
       stops and every later record counts as overflow.
     - high
     - Both are on the read-side reset, and the plan lists every register it
       clears. The arrival-stamp time base stays on the core reset, so that
       the two ports' stamps stay comparable.
     - ``reset_ports`` (traffic after every reset)
   * - S12
     - The read-side reset, applied at clear pins, reaches the merge register
       through clear-to-output arcs that static timing does not check, so a
       late clear inside the capture window brings the original fault back.
     - medium
     - The read-side reset acts through D inputs of the control registers.
       Only synchronizer flops, which no register reads during the reset,
       take it at their clear pins. Data registers are on the core reset.
     - sign-off timing (ordinary setup paths)
   * - S13
     - The extra synchronizer stage adds a cycle to the latency, and a
       synchronizer that resolves late adds another, which the plan's figure
       of 16 cycles did not count.
     - medium
     - Measured 15.84 to 16.81 cycles on the RTL. With 0.13 cycles of clock
       insertion and one late stage the worst case is 17.94 cycles against
       the limit of 18.
     - ``make check-latency``
   * - S14
     - The FIFO depth and status-count figures still count two synchronizer
       stages.
     - medium
     - The round trip is about 8 cycles with 4 records at full rate, leaving
       3 to 4 entries. Port counts reach the status register within 5 core
       cycles.
     - ``overflow``, ``workload``
   * - S15
     - The interface document still says that every reset is asserted
       asynchronously, and does not say which records near a port reset are
       counted.
     - medium
     - The reset text gives the core side's assertion two or three core edges
       after the pin and the records that may still be counted.
     - interface document, Resets
   * - S16
     - A port reset pulse shorter than a core cycle clears the write pointer
       but is missed by the core side, which then reads stale FIFO words again.
     - medium
     - The first flop of the port reset synchronizer is cleared by the pin and
       holds even a short pulse, so the read side is always reset.
     - ``reset_short``: 104 pulses of ``dn_rst_n``, ``up_rst_n`` or both, 0.2
       to 47.9 ns wide, spread over the phases of ``core_clk`` and the
       forwarded clock with the pulsed ports at full rate, 50 of them while
       the port holds beat 0. Each pulse must leave the port's counts
       cleared, lose only records in flight, add at most one overflow, agree
       with the model in every bin, and let records in again within 64 ns.
       Four of the pulses leave the read pointer half way round, and each
       adds one overflow. The run fails when the synchronizer's first flop
       samples the pin instead (``make check-reset-short-bad``).
   * - S17
     - The minimum length of 48 ns is called six cycles of the slowest clock,
       which take 48.24 ns. The new window text said one to three core edges.
     - low
     - Both wordings corrected. 48 ns is still long enough, because the read
       side is reset after at most 3 core cycles.
     - ``make check-views`` reads the 48 ns back from every functional model
       as each reset's minimum low pulse width

Power recovery review
---------------------

The release 1.2 change to the update pipeline and the classifier was reviewed
from the requirements, the plan and the interface document alone, before it
was judged on a layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every half read on every cycle, or the rule data left free, gives the
       same outputs, so neither the bench, equivalence nor the mutants see the
       saving lost.
     - medium
     - The access rule and the rule-data hold are stated in the plan as
       properties and checked by the update bench's own scoreboard and by
       probes bound into the design in the top-level runs.
     - ``make check-update``, ``make check-probes``, sign-off's second extra
       bench
   * - P2
     - Taking the read skip from the registered C8 compare suppresses the read
       of the slot behind a match (bins A, A, B), which then adds to stale
       data.
     - low
     - The plan states that the read enable comes from the C8 comparators
       before their register, a timing path of its own.
     - ``make check-update`` (orders on one bin)
   * - P3
     - The unit-interface table still listed ``c7_latency_clamped``.
     - low
     - Removed from the table. No probe of the locked bench uses the name.
     - plan, Unit interfaces
   * - P4
     - The rewritten text left the latency sum's saturation unstated.
     - low
     - The plan gives the carry-out test for all three sums, each inside its
       half.
     - ``make check-update``
   * - P5
     - The plan cited the run record by file name.
     - low
     - Cited by title.
     - plan
   * - P6
     - Separate slot-valid flags for the count half would duplicate the
       existing ones (12 flops), against a small utilization allowance.
     - low
     - The count half uses the slot-valid flags, and only the latency half
       has flags of its own. Starting utilization fell from 58.99% to 58.70%.
     - ``make check-floorplan``


Release 1.3 review
------------------

The release 1.2 workload, views and tests were read against the requirements,
the interface document and the power record. Each case below was accepted. No
RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - From one seed the workload left profile 2 disabled in sign-off's runs
       and enabled in the simulator's own runs, so the sign-off power had
       update unit 2 idle while the SRAM access counts had it busy. The
       generator gave the same 9,737 draws in both up to the configuration.
       The profile value was built from one call with five draws as
       arguments, whose order of evaluation SystemVerilog leaves open, and
       the two simulators took different orders. Random starts, plusargs and
       netlist registers played no part.
     - medium
     - Every draw of the benches stands in a statement of its own, in the
       order written. The workload writes a fixed capture setting with all
       three profiles enabled.
     - ``make check-draws`` (and its bad cases), ``make
       check-workload-same``, whose bad case puts two draws back into one
       call and is caught only by the Verilator run
   * - W2
     - The workload read back profile 0 only, so a profile that lost or
       damaged records at full rate passed it.
     - medium
     - The workload reads every bin of all three profiles after the traffic
       and compares each word with the model.
     - ``workload``, ``make check-workload-bad`` (one record lost in
       profile 2)
   * - W3
     - No view had an arc on ``scan_en``, so the chip could not time the
       switch between shift and capture at the block's pin. It needs 1.91 ns
       of hold after ``scan_clk`` at the pin at the slow corner.
     - medium
     - Each shift model carries setup and hold of ``scan_en`` against
       ``scan_clk``, the only clock of its 19,523 scan flops and 116 clock
       gates in that mode, taken from the layout with ``scan_en`` free. The
       integrator's shift constraints give ``scan_en`` the tester's budget
       in place of holding it at 1.
     - ``make check-views`` against the flat layout, and its bad cases
       without the arcs and with them 0.2 ns late
   * - W4
     - The resets had recovery, removal and pulse-width arcs but none for
       their asynchronous assertion, so the chip could not time how soon
       ``host_in_ready`` and ``host_out_valid`` fall after ``core_rst_n``.
     - medium
     - Each functional model carries a clear arc from each reset to every
       output that it clears: ``core_rst_n`` to the host outputs and the
       scan outputs, and each port reset to its own chain's scan output.
     - ``make check-views`` against the flat layout, and its bad cases
   * - W5
     - A port reset shorter than 48 ns (S16) had never been simulated.
     - medium
     - ``reset_short`` replaces the second host run of the bench, which keeps
       its twelve runs.
     - ``reset_short`` on the RTL and in sign-off on both netlists, ``make
       check-reset-short-bad``
   * - W6
     - A simulation without delays clears every flop of a port on any pulse,
       however short. A real pulse below the flops' own minimum width could
       clear some flops and not others.
     - low
     - None in the design. The 48 ns minimum stays the interface's rule, and
       the integration notes ask for it.
     - not covered (no simulation with cell timing)

Release 1.4 review
------------------

Release 1.3 was read as a chip integrator taking the block into a production
top, from the README, the run records, the integration notes, the interface
document, the views and flow scripts and the layout picture. The plan for
release 1.4 was then reviewed once from the requirements, the plan, the
released design, the kit's cell views and the sign-off command's notes,
before work on it began (E1 to E5). Each case was accepted. The only RTL
change is the revision wrapper.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The abstract gave no antenna area for any pin, and no input net had a
       diode. The top's router and antenna check saw no gate behind an input
       pin, so a long top wire to an input could break the antenna rule at
       the block's gates with no check of the top showing it.
     - high
     - Every one of the 223 signal input bits, the clock inputs included,
       has an ``sg13g2_antennanp`` beside the first cell that its pin
       drives. Every signal pin of the abstract carries its gate and
       diffusion areas from the routed layout, in the kit's cell LEF form.
     - ``make check-views`` with a chip wire to an input pin that breaks the
       ratio without the diode, and its bad case with the pin's diffusion
       area removed; the kit's stricter antenna deck on the chip GDS
   * - I2
     - The base layers held no spare cell, so any functional fix after the
       masks would need a new full mask set.
     - high
     - 69 spare groups, placed and fixed before the design, leave no logic
       cell more than 150 um from a spare.
     - ``make check-spares`` and its bad cases; the trial metal fix
   * - I3
     - The revision was a localparam folded into the status read mux, so
       even a metal-only fix could not move it.
     - medium
     - ``ste_revision`` holds a tie-high and a tie-low for each bit, side by
       side, and the bit's net reaches one through a Via1 and Metal2.
       Release 1.4 reads 0x02.
     - ``make check-revision-ties`` and its bad cases, every identity read
       of the benches on the RTL and both netlists, ``make
       check-revision-bad``; the trial metal fix
   * - E1
     - A fix needs a new core_clk register. A spare flop with clock, clear
       and scan enable tied must be joined to a clock leaf, the reset tree
       and the ``scan_en`` tree, each built to the kit's fanout of 8, and to
       a scan chain, or it is left outside full scan.
     - high
     - The spare flops are live from the start: counted sinks of their
       domain's clock leaf, scan enable on the ``scan_en`` tree, clear on
       the domain's reset, stitched into the local chain, data tied low.
     - ``make check-spares``, sign-off's fanout, clock and timing checks on
       the release layout; the trial metal fix
   * - E2
     - A fix rewires a net 150 um to a spare NAND (0.24 um2 of gate). About
       240 um of Metal2 breaks the ratio of 200 before the driver joins, and
       a metal-only fix can place no diode.
     - high
     - Two open antenna diodes in each group, and the metal-only stage
       checks antennas on the touched nets before it accepts the routing.
     - the trial fix's antenna check and sign-off's antenna check on it
   * - E3
     - 60 to 130 groups of about 260 um2 add 0.6 to 1.2 points on the frozen
       outline. The south band would go from 64.1% past its 65% limit, and
       the floorplan check's allowance after freeze would be exceeded.
     - high
     - The group count is set by 150 um coverage. The floorplan check keeps
       measuring the design's own cells against 58% and states the spares
       and diodes beside it, and the region check counts them against 65%.
     - ``make check-floorplan`` and ``make check-regions`` on the release
       layout
   * - E4
     - A group's 17 inputs on one tie-high and one tie-low would break the
       fanout of 8 at every group, and the flow's tie sharing would remove
       the group ties and the revision pairs and make shared ties instead.
     - medium
     - Each group has three ties of its own, with 8, 6 and 2 loads. Spare and
       revision ties are kept out of the tie sharing.
     - sign-off's fanout check, ``make check-spares``, ``make
       check-revision-ties``
   * - E5
     - Nothing showed that the base layers were ready for a fix before the
       masks. Sign-off's frozen check compares cells and places, not Metal1
       or contact shapes.
     - medium
     - One trial metal-only fix on a scratch copy of the release database,
       signed off on its own configuration with the frozen check, and its
       GDS compared with the release's below Via1.
     - the trial's sign-off run and the GDS comparison with its bad cases
       (``runs/16-metal-fix-trial.rst``)
   * - E6
     - The first release 1.4 layout set each revision bit's unused tie cell
       beside the used one only for the legalizer, which then parted the
       pairs by 5.9 to 16.8 um, one pair across two rows.
     - medium
     - Each pair is set on one row and held before legalizing.
     - ``make check-revision-ties``, which failed on the first layout
   * - E7
     - Rebuilt with the spares, the layout's setup and hold at sign-off fell
       to +0.698 and +0.053 ns, under release 1.3's +0.727 and +0.061 ns,
       from a placement that differed only by the revision pairs. The worst
       setup path ran through a ``nand4_1`` on 86 fF in the rule compare,
       and the worst hold paths into the SRAM write data, which hold repair
       leaves to the SRAM-pin step.
     - medium
     - The ECO stage repairs every end below 0.75 ns of setup and delays
       the SRAM inputs below 0.07 ns of hold on the routed design.
     - sign-off slack on the release layout
   * - E8
     - The trial fix found that five of the eight revision bits of the
       recorded layout could not be moved: other nets' Metal2 covered the
       unused tie cell's pin, and the router found no way in. The revision
       check measured the pair's reach but not the way in.
     - high
     - Routing keeps Metal2 off each bit's unused tie cell, and the metal fix
       stage takes the keep-out away for a bit that it moves. The revision
       check fails where another net's Metal2 covers an unused pin.
     - ``make check-revision-ties`` and its bad case
       ``revision_ties_metal2_over_unused``; the stage moved all eight bits
       of a scratch copy; the trial fix

Release 1.5 review
------------------

Release 1.4 was read as a chip integrator taking the block into a production
top, from the README, the run records, the integration notes, the review
table, the metal fix stage, the spare and revision checks, the sign-off
configuration and the pictures (H1 to H4). The plan for release 1.5 was then
reviewed once from the requirements, the plan, the released design, the kit's
density and fill decks, its SRAM views and the sign-off command's notes,
before work on it began (F1 to F4). Work on the release found F5 to F7. Each
case was accepted. No RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The block had no fill and its documents said nothing of fill. Metal1
       to Metal5 and TopMetal1 lay under the kit's global density minimum,
       and a chip run of a filler would have put shapes beside the block's
       wires, clock nets included, that its timing and views never saw.
     - high
     - The flow fills Metal1 to Metal5 and TopMetal1 after the repair stage
       and Activ and GatPoly on the merged GDS, draws the no-fill markers,
       and times the block with the fill counted as grounded metal.
     - ``make check-density`` and its bad cases, sign-off's density check,
       ``make fill-timing``, ``make check-views`` on the filled views
   * - H2
     - The kit's extra DRC rules had not run on the release 1.4 GDS, whose
       base layers had changed.
     - medium
     - They run once on the filled release GDS through
       ``signoff/extra_rules.toml``.
     - the sign-off run of ``signoff/extra_rules.toml``
   * - H3
     - ``offset_mixed`` gave different logs in the two simulators after
       about 105 us, with no cause found, so a race in the bench or the
       design could hide there.
     - medium
     - The bench takes both ports' edges of one time step in one process,
       downstream first, and the host driver has its own generator. No RTL
       changed.
     - ``make check-workload-same`` with ``offset_mixed`` and its bad case
       ``offset_delay_per_port``
   * - H4
     - ``make ci`` took 44 minutes from a fresh clone, against its aim of
       30, with its steps run one after another.
     - low
     - The CI steps run in groups side by side, with pinned thread counts,
       and each step prints its time.
     - ``make ci`` from a fresh clone
   * - F1
     - The SRAMs draw no Metal5 and no TopMetal1. With fill kept off the
       macros, a window over the top row of macros could not reach the 25%
       window rule on Metal5, and the no-fill marker would stop the chip
       from mending it.
     - high
     - Metal5 and TopMetal1 are filled over the macros, clear of the macro
       grid, and Activ, GatPoly and Metal1 to Metal4 fill stays off them.
       The density windows are stepped 100 um.
     - ``make check-density``; the kit's density deck on the filled release
       GDS
   * - F2
     - A GatPoly no-fill marker over the outline breaks GFil.i (400 by
       400 um at most), and the outline check read the no-fill datatype as
       its base layer.
     - high
     - No GatPoly marker, and the outline check takes datatype 23 as a
       marker.
     - sign-off's drc on the filled layout; ``make check-outline`` and its
       bad case ``outline_fill_margin``
   * - F3
     - Fill half a drawing spacing inside the outline lets a chip wire at its
       legal distance come within the fill-to-other spacing of the fill.
     - high
     - Fill keeps its whole fill-to-other spacing inside the outline (0.42,
       3.0 and 1.1 um).
     - ``make check-outline`` and its bad case ``outline_fill_margin``
   * - F4
     - Activ and GatPoly fill can't be held in the database, so a metal
       fix's GDS, built from its DEF, would lack them.
     - medium
     - The GDS step draws them and the markers after the merge, and takes
       them over from the release GDS unchanged for a fix.
     - ``make fill-gds-bad``; the trial fix's compare below Via1 on the
       filled layout
   * - F5
     - The fill command ignores block obstructions. Its first fill put
       Metal2 fill over three unused revision ties.
     - high
     - The fill stage covers spare pins and unused revision ties on Metal2
       and Metal3 with a temporary net, which the command keeps its spacing
       from. The spare and revision checks fail on fill over such a pin.
     - ``make check-spares`` and ``make check-revision-ties`` with their bad
       cases ``spares_fill_over_pin`` and
       ``revision_ties_fill_over_unused``
   * - F6
     - The fill command reads no outline spacing and ends its shapes on its
       area's edge. TopMetal1 fill stood 2.18 um inside the south edge,
       against 3.0 um.
     - medium
     - Each layer is filled in an area of its own, cut back to its outline
       spacing from the die.
     - ``make check-outline``, which found it
   * - F7
     - Sign-off's extraction leaves fill out, and the router's counts it as
       floating. Timing figures without fill would overstate the margins.
     - medium
     - The final extraction counts the fill as grounded metal, so the views
       carry it, and ``make fill-timing`` runs sign-off's timing on a copy
       with the fill grounded. Fill keeps 1.0 um from clock wiring.
     - ``make fill-timing`` on the release layout

Release 1.6 review
------------------

The plan for release 1.6 was reviewed once from the requirements, the plan,
the released design's records and scripts and the kit's cell views, before
work on it began. Each case was accepted. The only RTL change is the value of
the revision wrapper.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Run 42 had the center region at 62.7%, and release 1.4's spares and
       pin diodes took it to about 63.3%. Moving some 140 host registers with
       their padding would take it to about 65.5%. The region check takes the
       boundary from the lowest SRAM halo, and the placer's center cap of 0.62
       would push other center logic back into the band.
     - high
     - Only the 66 output-side registers move, into a fence under the host
       pins, and the center cap rises to 0.63. The region check keeps its
       boundaries. The first ``host_in`` registers stay in the band.
     - ``make check-regions`` on the release layout (center 64.5%, band
       64.7%, every channel under 65%), run 71
   * - G2
     - With the fill kept as fill, the router's extraction counts it as
       floating, about half of the grounded figure, so a repair on it sees
       half of the fill's cost. Joining the fill to VSS first leaves nothing
       to take away where a change needs room.
     - medium
     - The fill stage extracts with the fill joined to VSS for the extraction
       alone and drawn again as fill. The repair stage reads those
       parasitics, takes the fill out for its changes and draws it again.
     - ``make fill-timing`` on the release layout against the flow's final
       timing, run 72
   * - G3
     - The interface gives the revision a new value with every change that
       reaches the masks. Release 1.5's fill changed every mask layer and
       kept 0x02, and release 1.6 moves cells, so parts of releases 1.4, 1.5
       and 1.6 would all read 0x02. The value comes only from the revision
       wrapper's parameter, and the plan allowed no RTL change.
     - medium
     - Release 1.6 reads 0x03, set by the wrapper's one parameter, and the
       benches, the model and the revision checks follow it. The interface
       document gives each release's value and states that release 1.5 kept
       0x02.
     - ``make check-revision-ties``, ``make check-revision-bad`` and the
       identity read of the benches on the RTL and both netlists
   * - G4
     - After the host outputs, the worst path was an SRAM read at +0.962 ns
       without fill (run 55), and the fill adds 9% of wire capacitance, about
       0.10 ns on a ``nand4_1`` stage at 86 fF. Cutting setup repair's
       rebuffering as a flow-added class costs that margin directly.
     - medium
     - Each group's fill cost was measured on release 1.5 first (run 68).
       Setup repair's margins were not cut. The class cut is the wide gated
       trees' leaves, which no path group depends on for setup.
     - the group table of release 1.5 (run 68) and of the release layout
       (run 73)
   * - G5
     - A repair margin that covers the fill's cost (0.75 + 0.26 = 1.01 ns)
       can't be reached at the SRAM reads, whose one stage is the macro's
       6.92 ns clock-to-output, so the repair would never run out of ends.
     - low
     - The repair keeps its margin of 0.75 ns and judges on parasitics that
       count the fill, so no margin covers the fill's cost. The SRAM reads
       are set by the SRAM clock lead, and the repair stage's log names the
       unit that each end below its margin starts from.
     - the repair stage's log of ends below margin (no SRAM start in run 71)
       and the critical-path record (run 73)

The release 1.5 layout was also read from its worst paths, and each finding
below was fixed at its cause in the floorplan or the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The worst setup path with the fill counted (+0.643 ns, run 64) ran from
       a command unit register in the south band to ``host_out_data[44]`` at
       mid-north, with a ``sg13g2_dlygate4sd1_1`` of the output padding
       driving 168 fF of the wire to the pin.
     - high
     - The output registers stand in a fence under the host pins with a clock
       tap of their own (G1).
     - the group table of run 73 (host outputs no longer the worst group)
   * - K2
     - Repair barred only ``sg13g2_buf_1`` and ``sg13g2_inv_1``, so setup and
       slew repair used delay cells as repeaters, one on 1,274 um to a scan
       output and 46 on the host output paths (run 70).
     - medium
     - Delay cells are barred from every repair but hold. Hold cells are moved
       beside their loads, and a delay cell with far loads gets a buffer.
     - ``make check-delay-cells`` and its bad case, in ``make checks``
   * - K3
     - The rule compare had a ``nand4_1``, which the kit has in drive 1 only,
       on 82 fF at 1.48 ns of slew after seven fanout stages (run 68).
     - medium
     - A drive-1 gate without a stronger kind on a net over 200 um gets a
       buffer beside it from the clock-tree stage on.
     - the stage table of the rule compare in run 73
   * - K4
     - The placed design had 66,491 cells against 43,405 synthesized, with no
       breakdown by cause, and the south band stood at 64.8%.
     - medium
     - ``make cell-classes`` gives the table by class. The largest class that a
       flow setting caused, the wide gated trees' ``sg13g2_buf_16`` leaves,
       now takes ``sg13g2_buf_8``. Placement's hold buffers are taken out
       before the trees.
     - ``make cell-classes`` and ``make check-regions`` on the release
       layout (runs 69 and 73)
   * - K5
     - The fill stage followed the repair stage, so the last timing repair
       never saw the fill, which cost 0.26 ns at the host outputs.
     - medium
     - The fill stage comes before the repair stage, which judges with the
       fill grounded (G2). Metal1 fill is drawn last.
     - ``make fill-timing`` on the release layout (run 72)
   * - K6
     - The critical-path record dated from release 1.2.
     - low
     - ``make timing-paths`` gives a group table and a stage table for each
       group, taken on the release layout with the fill counted.
     - ``make timing-paths-bad``, run 73
   * - K7
     - The README was about 28,500 characters with two pictures.
     - low
     - The README is short, and the release history, closed items and long
       explanations are in ``doc/releases.rst`` and the other documents.
     - the README


Release 1.7 review
------------------

The plan for release 1.7 was reviewed twice from the requirements, the plan,
the released design's records and scripts and the kit's Liberty tables,
before work on it began. Each case was accepted. The only RTL change is the
value of the revision wrapper.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The plan blamed the leaves' loads, yet a ``sg13g2_buf_8`` leaf gives
       only about 0.035 ns at slow (0.016 ns at fast) between one pin and
       eight on 150 um, while the worst hold hop, two rule registers of one
       gate 6 um apart, saw 0.169 ns of skew at fast. Only the leaves had a
       span bound, and the level above them and the drive buffer reached
       across groups wider than 400 um.
     - high
     - The arrival at every level of the wide trees was measured first (run
       80). The trees have a bounded span at every level and pad only what
       remains.
     - ``make clock-levels`` on release 1.6 (run 80) and on the release
       layout (run 91), ``make check-clocks``
   * - J2
     - Padding each group's early leaves to its latest leaf raises the group
       mean, and the gate and tap balancing then pad every other tree to it,
       the FIFO read taps included, by an estimated 0.2 to 0.45 ns at slow.
       In shift the FIFO storage to output record path is a timed hold path
       at the end of the setup-limiting path.
     - high
     - Early tops and leaves are padded towards the group's mean. The tree
       stage reports the shift crossings into the FIFO read sides. The taps'
       means at slow are held against release 1.6's.
     - the tap table of run 91 against run 80, the tree stage's
       ``cts_shift_crossings.rpt``, the critical-path record
   * - J3
     - Sign-off's extraction leaves the fill out and read hold lower than the
       grounded-fill copy on release 1.6 (+0.074 against +0.092 ns), so a
       margin cut judged with the fill alone could fail at sign-off.
     - medium
     - A cut must keep hold positive in both extractions, in both modes and
       at both corners, the lower figure deciding.
     - the record run and ``make fill-timing`` on the release layout
   * - J4
     - The trees are built after the chains are stitched, so chain
       neighbours behind one gate still land on different leaves and
       parents.
     - medium
     - The chains' runs through each wide group can be ordered by leaf and
       parent once the trees stand (``scan_order_by_leaf``). The measurement
       decided against it, since no hold cell serves a hop inside one gated
       group on the release layout.
     - ``make hold-classes`` on release 1.6 (run 81) and the release layout
       (run 91), ``make check-scan-order`` and its bad case (run 82)
   * - J5
     - The 0.8 ns host output padding and the 1.0 ns scan output minimum
       delay are constraints, and their cells would count against the hold
       area aim.
     - low
     - Both stay as they are. The hold cell count marks their cells apart.
     - the constraint column of ``make hold-classes``
   * - J6
     - The trial metal fix moves revision bit 2 high, which 0x04 already
       holds high, and its patch expects 0x03.
     - low
     - The trial moves bit 3 (0x04 to 0x0C), with the patch and change
       script rewritten.
     - the trial's SIGNOFF PASS metal_trial and ``check-gds-base`` (run 85)

The release 1.6 layout was also read as a production block's clock trees
are read before hand-off, and each finding below was fixed at its cause in
the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - core_clk skew at slow rose from 0.373 to 0.515 ns and insertion from
       2.636 to 2.797 ns, with the earliest and the latest register both
       behind the wide gated trees.
     - high
     - Bounded spans at every level, buffers at the middle of their group's
       box, padding towards the group's mean and a third round of tap
       balancing.
     - ``make check-clocks`` in the record run (run 87)
   * - L2
     - The wide trees were built by location with a span bound on the leaves
       alone, and a group was balanced against its tap by its mean arrival
       only.
     - high
     - As J1 and J2.
     - ``make clock-levels`` (run 91)
   * - L3
     - The worst hold path was a scan hop between two rule registers of one
       gate with 0.169 ns of skew at fast.
     - medium
     - As J1. Most of that figure was the derates' spread on the common
       path, and 0.058 ns the trees' own skew (run 80).
     - the hold hop table of ``make clock-levels``
   * - L4
     - Hold repair grew from 65,549 to 86,946 um2, and its cells had never
       been split by the path, mode and corner that needed them.
     - high
     - ``make hold-classes`` classes every hold cell. The repair's second
       round and the repair stage's repair command were replaced by delay
       cells at the ends' own pins.
     - ``make hold-classes`` and ``make cell-classes`` (runs 81 and 91)
   * - L5
     - The trial metal fix on release 1.6 was signed off without its timing
       with the fill, the density rules on its GDS or the project's own
       checks.
     - medium
     - All three run on the release 1.7 trial.
     - run 85
   * - L6
     - ``make ci`` took 2068 s against CI's aim of 30 minutes, its longest
       chain being the flow and three Verilator builds of the workload bench
       in a row.
     - medium
     - The bench builds are kept and made once, side by side with the flow.
     - ``make ci`` from a fresh clone (run 90), ``runs/28-ci-time.rst``
