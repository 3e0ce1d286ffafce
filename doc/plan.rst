Fakfak-STE design plan
======================

Fakfak-STE is the TLP statistics engine of a PCIe protocol analyzer chip. It is
a flat block in IHP SG13G2 at 125 MHz. Two capture ports bring one summary
record per TLP from the capture front end, each on its own forwarded clock. The
block moves both streams into the core clock, merges them in arrival order,
classifies each record against ``RULES`` value-and-mask rules, and adds it to
one bin in each of three key profiles. The counters are held in twelve
two-port SRAMs. A latency tracker with two more SRAMs gives each matching
completion its latency. The host link writes rules and profiles and reads the
counters back, with or without clearing them. The behaviour at the ports is
specified in the Fakfak-STE interface document, and this document
gives the structure that implements it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - capture (2)
     - ``ste_capture``
     - fclk
     - capture registers at the pins, beat assembly, overflow and malformed
       counts in Gray code
   * - CDC FIFO (2)
     - ``ste_cdc_fifo``
     - fclk, ``core_clk``
     - 8 records of 128 bits in flops, Gray pointers, arrival stamps, output
       register and transport register, credits from the merge
   * - merge
     - ``ste_merge``
     - ``core_clk``
     - a 4-entry queue for each port, oldest record first, a command slot when
       no record waits
   * - classifier
     - ``ste_classifier``
     - ``core_clk``
     - field vector, ``RULES`` rules in two halves, hit vector, priority select
   * - key profile (3)
     - ``ste_profile_key``
     - ``core_clk``
     - profile register, bin and increments
   * - latency tracker
     - ``ste_latency_tracker``
     - ``core_clk``
     - request table in two SRAMs, 512 valid flags, latency
   * - update pipeline (3)
     - ``ste_update``
     - ``core_clk``
     - four SRAMs, read, add with forwarding, write back, counter reads, the
       clearing walk
   * - command unit
     - ``ste_command``
     - ``core_clk``
     - host skid buffer, command decode, response reservation and FIFO, status
       registers, host output registers
   * - wrappers
     - ``ste_sram_512x32``, ``ste_sram_512x16``, ``ste_clock_gate``,
       ``ste_clock_mux``, ``ste_sync``, ``ste_reset_sync``
     -
     - kit macros and cells

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - registered
   * - F1
     - fclk
     - beat at the capture registers
   * - F2
     - fclk
     - record written into the FIFO, write pointer advanced
   * - S1 to S3
     - ``core_clk``
     - write pointer synchronized, arrival stamp taken
   * - C1
     - ``core_clk``
     - FIFO output register near the port
   * - C2
     - ``core_clk``
     - transport register in the south band
   * - C3
     - ``core_clk``
     - merge register (loaded from the queue, or straight from C2 when the
       queue is empty)
   * - C4
     - ``core_clk``
     - field vector, request table read or write issued, rule writes applied
   * - C5
     - ``core_clk``
     - hit vector, request table data at the macro
   * - C6
     - ``core_clk``
     - hit index, latency
   * - C7
     - ``core_clk``
     - bin and increments for each profile, profile writes applied
   * - C8
     - ``core_clk``
     - transport to the profile, SRAM read issued
   * - C9
     - ``core_clk``
     - SRAM read data at the macro
   * - C10
     - ``core_clk``
     - add with forwarding
   * - C11
     - ``core_clk``
     - counter word written through SRAM port B

From the capture edge of the last beat the counter write comes after one fclk
cycle, up to one cycle of phase, and 15 core edges. Measured from the last
beat at the pins, without contention, it is 15.84 to 16.81 core cycles on the
RTL (``make check-latency``, 32 phases of each forwarded clock). The
simulation has no clock insertion and no synchronizer that resolves late. Up
to 1.0 ns of forwarded-clock insertion adds 0.13 cycles and a late S1 one
cycle, so the worst case is 17.94 cycles against the limit of 18. Stages C8 to C11 never change, because the SRAM read
to write distance must equal the forwarding depth of three.

Update pipeline
~~~~~~~~~~~~~~~

The SRAM read takes 6.56 ns at the slow corner, so the read data is registered
at the macro with no logic in between. The add with its forwarding mux is the
only one-cycle loop. A record at C10 can need the result of any of the three
records ahead of it on the same bin: the one in the result register (written in
this cycle), and the two before it, whose writes were issued after or in the
same edge as this record's read. Their results are kept in two history
registers, which shift every cycle. The bin comparisons are made at C8,
against the slots at C9, C10 and C11, and registered, so that only a one-hot
select reaches the mux. The fourth record ahead wrote before the read and needs
no forwarding.

The counter word is kept in two halves that are accessed separately. The count
half (SRAMs 2 and 3: record count and byte count) is read and written for every
slot. The latency half (SRAMs 0 and 1: latency sum, minimum and maximum) is
read and written only for a record that carries a latency and for a counter
read, because a record without a latency leaves those fields as they are. The
count half uses the slot-valid flags. The latency half has flags of its own
through C8 to C11, and each half has its own forwarding selects, so a half
forwards only from slots that were valid in it. A half is not read when one of
the three slots ahead of it in that half has the same bin, because the
forwarded result replaces the read data in that case. The read enable is
therefore taken from the C8 comparators before their register, a path of its
own into the macro's enable pins. The clearing walk writes both halves. At full
rate about three quarters of the records carry no latency, so this removes most
latency-half accesses and every read that forwarding would discard (run record
"Power at full rate").

The access rule is part of the specification and is checked by the update
bench and by probes in the top-level runs. A half is read at C8 when its slot
is valid in that half and none of the slots 1 to 3 ahead in that half has the
same bin. It is written at C11 when its slot is valid in that half, and both
halves are written by the walk.

A counter read travels as a record of its profile. It reads the bin with
forwarding, sends the word to the shared response bus, and writes back either
the same word or the cleared word.

The sums saturate. Count, bytes and the latency sum saturate with a carry-out
test on their own adders, each inside its half. The latency minimum and maximum
take the latency clamped to 16 bits, which is formed between C9 and C10,
outside the loop.

Clearing walk
~~~~~~~~~~~~~

After core reset each update pipeline writes the cleared word to bins 0 to 511
through port B, one a cycle. The walk's busy flag holds the merge, keeps
``host_in_ready`` low and is part of the reset that each FIFO write side sees.

Latency tracker
~~~~~~~~~~~~~~~

The merge register feeds the tracker at C3. At C4 a request writes its
timestamp and requester ID into the two SRAMs at ``{direction, tag}``, and a
completion issues its read at ``{!direction, tag}``. The valid flags are updated
at C5, when the requester ID comparison is known, and a completion reading at
C4 sees the update of the record just ahead of it through a one-stage bypass.
A completion in the cycle after its request reads the SRAM one edge after the
write, so the SRAM needs no bypass.

Unit interfaces
---------------

Signals keep these names at the unit boundaries. All are on ``core_clk`` unless
noted.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
   * - FIFO to merge (C2)
     - ``transport_valid``, ``transport_record[127:0]``,
       ``transport_stamp[5:0]``; back from the merge ``credit_return``
   * - command unit to merge
     - ``command_request``, ``command_header[63:0]``, ``command_data[127:0]``;
       back ``command_grant``
   * - merge to classifier, tracker (C3)
     - ``slot_valid``, ``slot_command``, ``slot_direction``,
       ``slot_record[127:0]``, ``slot_header[63:0]``
   * - classifier to key profiles (C6)
     - ``c6_valid``, ``c6_command``, ``c6_header[63:0]``, ``c6_vector[63:0]``,
       ``c6_direction``, ``c6_bytes[12:0]``, ``c6_hit``, ``c6_index[6:0]``
   * - tracker to key profiles (C6)
     - ``c6_latency_valid``, ``c6_latency[31:0]``
   * - key profile to update (C7)
     - ``c7_valid``, ``c7_read``, ``c7_clear``, ``c7_bin[8:0]``,
       ``c7_bytes[12:0]``, ``c7_latency_valid``, ``c7_latency[31:0]``
   * - update to command unit
     - ``response_valid``, ``response_word[127:0]`` (one shared bus),
       ``walk_busy``
   * - capture to command unit
     - ``overflow_gray[31:0]``, ``malformed_gray[31:0]`` (fclk)

A record slot carries DW0, DW1, DW2 and the timestamp in ``slot_record`` from
bit 127 down. A command slot carries the host header beat in ``slot_header``
and, for a rule write, the value and mask in ``slot_record[127:64]`` and
``slot_record[63:0]``. Status reads are answered by the command unit and never
enter the merge. The command unit issues one after every earlier counter read
has returned, to keep responses in order.

The classifier forms the rule flops' data (the bits that must be one and must
be zero) from the slot's mask ANDed with the rule-write decode, so the data
inputs of the rule flops and their buffer trees hold at zero in every cycle that
is not a rule write. Before this, every record toggled the data inputs of all
9,216 rule flops (run record "Power at full rate").

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
     - port A
     - port B
   * - 4 per profile, 12
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - counter word, SRAM *k* holding bits ``32k+31:32k``
     - read
     - write
   * - 1
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - request timestamp
     - read
     - write
   * - 1
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - requester ID
     - read
     - write

Each macro sits behind a wrapper with BIST off, byte masks all ones and
``A_DLY`` and ``B_DLY`` tied to 1. The 512x32 is 685.49 by 219.77 um
(0.151 mm2) and the 512x16 402.61 by 219.77 um (0.088 mm2), 2.05 mm2 for the
fourteen.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in the SDC
     - mode
     - reaches
   * - ``core_clk``
     - 8.0 ns
     - func
     - FIFO read sides and everything after them, host link
   * - ``dn_fclk``
     - 7.997 ns
     - func
     - downstream capture registers and FIFO write side
   * - ``up_fclk``
     - 7.997 ns
     - func
     - upstream capture registers and FIFO write side
   * - ``scan_clk``
     - 40 ns
     - shift
     - every register, through the clock muxes

The forwarded clocks run up to 300 ppm fast, and their down-spread only makes
them slower, so their shortest period is 7.997 ns. The three functional clocks
are asynchronous to each other. In func ``scan_mode`` and ``scan_en`` are 0.
In shift both are 1, and a clock mux in front of each functional tree passes
``scan_clk``.

.. list-table:: Reset domains
   :header-rows: 1

   * - domain
     - clock
     - asserted
     - released
   * - core
     - ``core_clk``
     - at once by ``core_rst_n``
     - two core edges after release
   * - downstream write side
     - ``dn_fclk``
     - at once by ``core_rst_n`` or ``dn_rst_n``
     - two fclk edges after the release and the end of the clearing walk
   * - downstream read side
     - ``core_clk``
     - at once by ``core_rst_n``, two core edges after ``dn_rst_n``
     - three core edges after release
   * - upstream write and read sides
     -
     - ``core_rst_n``, ``up_rst_n``
     - as for downstream

The read side of a port is every ``core_clk`` register that the port reset
clears: the FIFO's pointer synchronizer, stamp and read pointers, output and
transport valid flags and credit counter, the merge queue's pointers, credit
flag and ``dn_records``, and the port's overflow and malformed synchronizers
and status registers in the command unit. The arrival-stamp time base and all
data registers are on the core reset only, so that the two ports' stamps stay
comparable. A forwarded clock can stop when the link goes down, so the write
side of a port reset must clear without its clock. The merge register, on the
core reset, loads from the read side in every cycle, so the read side must
only change at core edges. The port reset therefore reaches the read side
through its own synchronizer (``ste_port_reset_sync``). Its first flop is
cleared by the pin and holds even a pulse shorter than a core cycle, and the
two after it assert as well as release the read-side reset R at a core edge.
R acts through the D inputs of the control registers, and through the clear
pins only of the synchronizer flops, whose outputs no register reads while R
is asserted. Every path from R is therefore timed as an ordinary setup path.
The merge takes no record from a port while its R is asserted. Only
``core_rst_n``, which clears the merge register at the same instant, clears
the read side at once. In shift ``scan_mode`` holds every asynchronous clear
inactive and R released.

Port reset window
~~~~~~~~~~~~~~~~~

The write side clears at once and R is asserted two or three core edges
later. Two rules keep the read side correct in between:

* The FIFO words have no reset. A word that the read side has seen as written
  keeps its record until the write pointer has come round again, which cannot
  happen before both sides have been reset.
* Every Gray value that the write side's clear moves to zero (the write
  pointer and the overflow and malformed counts) crosses to ``core_clk``
  through three flops, one more than the reset. A cleared or half-cleared
  value therefore reaches read-side logic only after the read side is in
  reset, and a stale entry is never read twice.

The table takes ``dn_rst_n`` falling at t0, between core edges e0 and e1.
``wp`` is the write pointer and R the read side's clear.

.. list-table::
   :header-rows: 1

   * - time
     - write side
     - reset synchronizer
     - pointer synchronizer
     - read side and merge
   * - t0 + 1 to 2 ns
     - cleared, ``wp`` = 0, no further write
     -
     -
     - runs on, may pop entries seen as written before t0
   * - e1
     -
     - stage 1 low, or high if t0 fell in its aperture
     - stage 1 takes the cleared ``wp``, or the old one
     - runs on, the merge can take and count whole records
   * - e2
     -
     - stage 2 low, R asserted after e2 in the normal case
     - stage 2
     - in reset, or runs on for one more cycle in the aperture case
   * - e3
     -
     - R asserted after e3 at the latest
     - stage 3, read logic sees the cleared ``wp`` after e3
     - in reset
   * - e4 and later
     - held until two fclk edges after the release
     - released three core edges after ``dn_rst_n`` rises
     - held at zero during R
     - in reset until release

A cleared ``wp`` taken at e1 reaches read logic after e3, so the earliest
edge at which it could move the read pointer is e4. R is asserted after e2,
and acts at e3, or after e3 where the reset synchronizer misses e1, and acts
at e4. R has priority over a pointer move at the same edge, which covers the
worst case of the pointer synchronizer taking the clear at e1 while the reset
synchronizer does not. Read logic therefore never acts on a value that the
clear produced. Between t0 and R the read side only reads entries that were written
before t0, so every record that the merge takes in the window is whole and is
counted once. A record that the merge takes before R acts is counted in its
bins, but not in ``dn_records``, which R clears. Records still in the FIFO,
the transport register or the merge queue when R acts are lost, as is a record
that the capture unit is assembling at t0. With the forwarded clock stopped nothing is written after t0, and the
read side resets and releases on ``core_clk`` alone. The extra pointer stage
adds one core cycle to the record latency.

A pulse shorter than the minimum length still asserts R, because the first
flop of the synchronizer holds it. The write side may then be released and
write again before R acts, but those writes change ``wp`` after t0 and reach
read logic after R as well. R lasts at least one core cycle and clears the
pointer synchronizer, which then starts from the write side's new pointer. The
write side's view of the read pointer can catch the read pointer's clear in
that case, which at most drops one record as overflow. Within the minimum
length of 48 ns R acts long before the write side is released.

Recovery times
~~~~~~~~~~~~~~

From the release of ``core_rst_n`` the core reset ends after at most 3 core
cycles, the walk takes 512, and the walk's end reaches each write side after
at most 3 fclk cycles and releases it at the next edge. That is 520 cycles, and
the interface document gives 540 to leave margin for the forwarded clock at
0.5% slow. A port reset alone is over after at most 4 cycles of either clock,
given as 64 ns.

The minimum reset length of 48 ns covers about six cycles of the slowest
clock, so every synchronizer and flag sees the reset at an edge even when it
is asserted just after one.

FIFO depth
~~~~~~~~~~

A record written at F2 is seen by the read side three or four core edges
later, and the read pointer takes two or three fclk edges back. The round trip
is about 8 cycles, in which a port at full rate (one record every two fclk
cycles) writes 4 records. The merge can hold a port back for one extra cycle
when the other port and a command meet there. Eight entries cover the round
trip with 3 to 4 entries to spare, and the merge queue adds 4 entries behind
them.

The write side drops a record as overflow when it sees 8 records written
whose reads it has not yet seen. A read reaches it two fclk edges later, and a
record read at one core edge is merged two core edges later, so at most one of
those 8 can have been merged at the drop. The interface document therefore
gives at least 7 earlier records of the port not yet merged at every overflow.

Floorplan
---------

The core is a 4.5 to 1 strip, sized from the synthesized netlist so that the
standard cells, every flop counted as its scan twin, fill 58% of the core area
left after the macros and their halos. Sized on the cells as synthesized, the
scan swap lifted a trial at 64 rules to 71.8% and every region to 76 to 82% at
placement, above the 65% that the area table allows.

.. list-table:: Sizes at 72 rules
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 4612.32 x 1028.16 um
   * - core
     - 4609.44 x 1024.38 um
   * - standard cells with scan flops
     - 1.484 mm2
   * - macros and halos
     - 2.206 mm2
   * - core less macros and halos
     - 2.516 mm2
   * - south band height
     - 328.52 um
   * - profile group width
     - 1079.93 um
   * - tracker pair width
     - 529.85 um
   * - center region width
     - 799.27 um
   * - SRAM channel width
     - 90.31 um
   * - halo on the pin edge, elsewhere
     - 5 um, 10 um

The die keeps the outline frozen with the RTL, and the core is inset from it
so that every shape of the layout ends inside the outline, at least half a
spacing from an abutted neighbour's shapes. On the north and south edges the
farthest shape beyond the core edge is the TopMetal1 landing of a supply via
stack on an edge rail, 0.63 um out, and TopMetal1 needs 1.64 um of space
(TM1.b). That asks for 0.63 + 0.82 = 1.45 um, which the 0.42 um track grid
rounds up to 1.68 um in the south. The two insets together take one row, so
the north inset is 2.10 um. On the west and east edges the n-well of the rows
reaches 0.24 um past the last site, and n-wells on different supplies need
1.80 um (NW.b1), which gives 0.24 + 0.90 = 1.14 um, rounded up to three sites
(1.44 um). The floorplan lays the 271 rows of 9,603 sites from that corner.
Signal pins reach 0.72 um into the die from its edge, and ``flow/pins.txt``
holds each at the place it had in release 1.0.

The SRAMs stand upright in columns against the north edge, each turned so that
its pin edge faces a partner across a 90 um channel. Two facing pairs make a
profile group. From west to east the core holds profile 0, profile 1, the
center region, the tracker pair and profile 2. The south band runs under all
the columns. The host link, ``core_clk`` and the scan ports are at mid-north
above the center region. The power grid stage fails if a pin comes within a
track of a supply via stack.

Each port's forwarded-clock logic (capture registers, beat assembly and the
FIFO write side with its storage, 1,300 registers, and the FIFO's read
multiplexer, whose inputs come from the storage) is fenced into its corner of
the south band, 480 by 329 um at 60% density, downstream in the west and
upstream in the east. The three clock muxes stand beside their clock pins.

The 66 registers that drive ``host_out_data``, ``host_out_valid`` and
``host_in_ready`` are fenced at the north end of the center region, right
under the host pins, in a box of 80.6 by 86.9 um sized from their area at the
port fences' density. The floorplan finds them as the registers on the output
pins' nets. The output padding of 0.8 ns (``constraints/func.sdc``) then stands
beside each register and the port buffer drives a wire of a few um, and the
response multiplexer's full-cycle path from the command unit in the band takes
the distance instead. ``host_out_ready``, the load enable of these registers,
arrives over a short wire from its pin. The move takes about 5,000 um2 from
the band into the center, which held 63.3% in release 1.5, so the center's
density cap while placing rises from 0.62 to 0.63. The first ``host_in``
registers stay in the band, since their paths keep more than 1.5 ns.

For the first placement each update unit's registers are held in the channels
of its two SRAM pairs. A register on the data pins of one channel's SRAMs
(read data, result and first history word) is held in that channel alone,
and the shared registers (operands, selects, addresses) may use either. Held
only to the unit, the registers of one SRAM could split over both channels,
and the add and forward between them then fell on the macros and was
legalized into the south band.

The rule store is split into two halves of ``RULES/2``, each with its own
registered copy of the field vector, so that the classifier spreads from the
center into the band on both sides. The three profiles share one read-response
bus to the command unit. Tie cells are shared by location, eight loads to a
cell, because one tie cell for every constant SRAM pin filled the channels.

.. list-table:: Region utilization at placement, run 42 (limit 65%)
   :header-rows: 1

   * - region
     - cells
     - utilization
   * - profile 0, 1, 2 (outside the macros)
     - 0.066 to 0.068 mm2 each
     - 58.7 to 60.3%
   * - center
     - 0.340 mm2
     - 62.7%
   * - tracker pair (outside the macros)
     - 0.077 mm2
     - 62.6%
   * - south band
     - 0.970 mm2
     - 64.1%
   * - SRAM channels (seven)
     - 0.030 to 0.035 mm2 each
     - 54.1 to 63.4%

Power grid
----------

Metal1 rails follow the rows. Metal5 straps of 1.2 um run east-west every 40
rows (151.2 um), wide apart so that the band keeps Metal5 for signals.
TopMetal1 straps of 4 um run north-south at a 40 um pitch for each net and are
the block's power pins for the chip's TopMetal2 grid. Nothing is drawn on
TopMetal2. A macro grid joins the SRAMs' Metal4 supply bars to the TopMetal1
straps above them with stacked vias. The grid ends with the core, so every
rail, strap and via stack lies inside the outline.

The TopMetal1 straps keep the places that they had in release 1.0, with one
exception. The pattern's last VDD strap, at 4608 to 4612 um, would end
0.32 um inside the east edge, under half of TM1.b (0.82 um). The power grid
stage therefore draws the strap sets that end at least 0.82 um inside, and
the last VDD strap alone, pulled in to 4606.32 to 4610.32 um. That is as far
east as the grid generator places a lone strap, whose centre must lie a
strap width inside the die, and it leaves the strap and its via stacks
2.0 um inside the edge and 14.32 um from the VSS strap west of it.

Clock trees
-----------

``core_clk`` enters at mid-north through its clock mux and drives a designed
trunk of two buffers down to the south band, where one foot buffer feeds the
branches running west and another those running east. Each region (the three
profile groups, the center, the tracker pair and each FIFO read side) gets a
branch of its own, with separate taps for clock gates and for ungated
registers, and every branch is padded to the same delay. The tool builds the
local trees below the taps with leaves of 8 at most, because every IHP cell
has a fanout limit of 8. The SRAM clock pins have their own branches, which
lead the registers around them (about 0.65 to 0.73 ns at the slow corner) and
help both the 6.89 ns read path and hold at the SRAM inputs. Delay cells for
the remaining SRAM input hold are placed on the macro side, never inside the
add-and-forward loop.

Each forwarded clock drives only its fenced corner. The capture registers have
a subtree of their own, close to the clock mux, so their insertion delay stays
near 0.8 ns at the slow corner, within the 1.0 ns that keeps hold positive with
data changing 1.4 ns after the edge at the pin. The rest of the port's tree is
balanced around them so that the capture registers lie within 0.5 ns of the
mean arrival of all the port's registers.

The reset nets and ``scan_en`` get trees of their own, built by location with
eight loads to a buffer and kept from timing repair (the core reset reaches
14,703 pins through five levels).

The host output registers have a tap of their own inside their fence, fed by a
branch like every other tap and padded to the latest tap. The taps are
balanced in three rounds, since the delay cells give less than they count
with, and since the placement estimate reads the wide trees' long wires short.

The gated groups whose registers spread over more than 400 um, such as the
rule value and mask registers, get trees of their own with a bounded span at
every level. A leaf drives 8 clock pins at most within 150 um of half
perimeter, which ``sg13g2_buf_8`` does within the slew aim, so the leaves are
``sg13g2_buf_8``. Level 1 groups 8 leaves at most within 600 um, and a level
that could be the last widens its span until it is, since a group one level
deeper than the others comes some 0.2 ns late at the slow corner and every tap
would be padded to it. Every buffer stands at the middle of its group's
bounding box, which keeps its farthest load nearest, and one
``sg13g2_buf_16`` beside the gate drives the tops. Once the trees stand, each
top and then each leaf whose registers are clocked at least 0.1 ns before the
group's mean gets delay up to that mean, beside its own buffer, so the late
leaves set the group's mean and the early ones are not padded to the latest.

In release 1.6 only the leaves had a bound, and level 1 reached up to
2,556 um. Its core_clk skew at the slow corner was 0.515 ns, of which the
wide groups' own spread was up to 0.300 ns (``runs/26-clock-levels-1-6.rst``).
With the bounded levels, level 1 reaches 1,281 um at most and the skew is
0.324 ns (``runs/30-clock-balance.rst``). A tree that halves each group with
every buffer midway between its halves is balanced by construction, but it
needed six levels against three and came 0.43 ns later. Release 1.5 had
``sg13g2_buf_16`` leaves in these trees, 3,401 cells and 0.154 mm2
(``runs/22-added-cells.rst``).

Timing repair
-------------

Timing repair may not insert ``sg13g2_buf_1`` or ``sg13g2_inv_1``. In release
1.0 it had put them on wires of up to 900 um, where they set the worst setup
paths, because it works only on paths below a margin of 0.1 ns or less and
leaves the rest as placed. After each setup repair every drive-1 cell whose
net spans more than 200 um (half perimeter of its pins) takes the drive-2
cell of its kind, where the kit has one. Where the kit has none, as for
``nand3``, ``nand4`` and the complex gates, an ``sg13g2_buf_4`` beside the
cell drives the net from the clock-tree stage on. In release 1.5 such a
``nand4_1`` in the rule compare drove 82 fF at 1.48 ns of slew
(``runs/21-path-groups.rst``). Placement only sizes, because its region limit
keeps the room that the trees and repairs take later.

Hold repair sets the first cell of a chain at the driver, so in release 1.5 a
hold cell of the host output padding drove the whole 1 mm wire to the pin.
Each new hold cell is therefore moved to the middle of the loads at the end of
its chain. What the move takes from the wire, and every end that the repair
leaves below its margin, then gets a delay cell at the end's own pin, sized by
its deficit at the fast corner. An output port is delayed at the input of its
buffer. The repair stage delays its ends at their pins alone, at its 0.07 ns
margin with the fill counted. The repair command had inserted 1,368 buffers
for 10 ends in a second round on the global routes, and 920 for 74 ends in the
repair stage, most of them on paths that kept their margin without them
(``runs/27-hold-cells-1-6.rst``, ``runs/30-clock-balance.rst``). The tree
stage repairs hold with 0.05 ns to spare and the global routes with 0.02 ns.
Lower margins at the tree stage moved the work to the global routes, whose
repair placed more cells for it. A hold cell whose loads still lie apart, and a buffer that
hold repair turned into a delay cell, gets an ``sg13g2_buf_4`` beside it when
its net spans more than three quarters of the cell's wire limit below, since
routed wires came out up to a third longer than the half perimeter. The repair
stage runs the same pass after its legalizing. The update loop's nets are kept
from hold repair, so a scan input on such a net that misses hold is delayed at
the pin, as an SRAM input is. The placement's setup repair also pads hold with
ideal clocks, which only guesses at the trees, so its hold buffers are taken
out again before the trees.

Delay cells
~~~~~~~~~~~

The delay cells ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1`` are placed only by hold repair, by the SRAM and scan
input delay steps and by the clock trees' branch padding. They are barred
from every other repair (``set_dont_use``) and freed only for hold repair,
since in release 1.5 setup and slew repair had used them as repeaters, 46 of
them on the host output paths. Their output stage is that
of ``sg13g2_buf_1``, whose output slew they match within 0.03 ns at input
slews up to 0.64 ns and loads up to 108 fF, and none of them has a stronger
twin that the drive span rule above could swap in. A delay cell may therefore
drive no more wire than brings its rising output slew at the slow corner to
0.25 ns, which is about what a drive-1 cell gives at the 200 um span.

The limits come from the slow Liberty (1.08 V, 125 C) at the worst input slew
up to 0.64 ns, with one load pin of 2.5 fF (a ``sg13g2_buf_2`` input) and
0.183 fF/um of wire, the Metal3 figure of the platform's wire settings
(Metal2 has 0.169 fF/um). The wire's resistance is left out, since 190 um of
Metal3 has 0.3 kOhm against the cell's output resistance of about 4.7 kOhm.
Release 1.5's slow extraction gives 0.164 fF/um on the 1012 um wire of the
``host_out_data[44]`` path, so the figure errs towards a shorter wire.

.. list-table::
   :header-rows: 1

   * - cell
     - rise delay into 2.5 fF
     - rise slew per fF
     - load at 0.25 ns
     - longest wire
   * - ``sg13g2_dlygate4sd1_1``
     - 0.26 ns
     - 6.2 ps
     - 37.8 fF
     - 190 um
   * - ``sg13g2_dlygate4sd2_1``
     - 0.34 ns
     - 6.2 ps
     - 37.7 fF
     - 190 um
   * - ``sg13g2_dlygate4sd3_1``
     - 0.63 ns
     - 6.0 ps
     - 35.5 fF
     - 180 um

A hold cell that stands beside the pin it delays drives a few um of wire.
``make check-delay-cells`` lists every delay cell of the final layout outside
the clock trees with the net that it drives, the net's routed length and its
farthest load, and fails on each cell whose wire is longer than its limit.
Cells on clock nets and the tree stage's ``clock_pad_*`` cells belong to the
trees and are not judged.

Test
----

Full scan in all three domains, 16 chains: 0 to 13 in ``core_clk`` (1,218 or
1,219 flops each), 14 in ``dn_fclk`` and 15 in ``up_fclk`` (1,300 each). Flops
are swapped to scan flops after the floorplan and stitched by location after a
first placement. No chain ends on the first stage of a synchronizer. Clock
gates are ``sg13g2_slgcp_1`` with ``scan_en`` on ``SCE``.

The trees are built after the stitch, so two neighbours on a chain behind one
wide gated group can hang from different leaves and parents, and the skew
between them then takes hold cells. ``scan_order_by_leaf`` in
``flow/scan.tcl`` orders each chain's runs through the wide gated groups of
``core_clk`` once the trees stand. A run is a stretch of consecutive flops
below one gate. It keeps its first and last flop, and the flops between
follow their clock subtree, so the flops of one leaf come together, then the
leaves of one parent, with the nearest leaf or parent next. A moved scan
input takes the net of its new predecessor's Q pin. Every chain keeps its
length, its ends and its flops, so the placement's chain report still holds,
and the step stops where a chain changed or a scan input is open. You order a
tree stage again and shift through its netlist with ``make check-scan-order``
(``SCAN_ORDER_DB`` names the database), and ``make check-scan-order-bad``
opens one moved scan input and must fail.

The flow does not call it. On release 1.6's tree stage (run 82) the chains
pass the 95 groups in 2,490 runs, and 1,733 of these are only two flops long,
which no order with fixed ends can change. On the release 1.7 layout no hold
cell serves a scan hop inside one gated group, and the scan hops between
gates or taps hold 2,713 cells (32,674 um2), which an order inside a group
does not reach (run 91).

.. list-table::
   :header-rows: 1

   * - hops and wire, release 1.6 tree stage
     - stitched order
     - ordered by leaf
   * - hops across leaves inside the runs
     - 1,279
     - 1,200
   * - hops across parents inside the runs
     - 245
     - 227
   * - hops across leaves, all chains
     - 14,856
     - 14,777
   * - hops across parents, all chains
     - 12,354
     - 12,336
   * - scan wire, half perimeter of each hop
     - 471,488 um
     - 475,246 um

Spare cells, pin diodes and the revision
----------------------------------------

A fix after the base layers are made can only rewire metal, so the base
layers carry spare cells, every input pin carries an antenna diode, and the
design revision is set by a via.

Each spare group is two rows of 14 cells, 38.40 by 7.56 um and 246.8 um2 of
cells, placed and fixed before the design is placed.

.. list-table::
   :header-rows: 1

   * - cells
     - kind
     - connections
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbp_1``, the design's scan flop
     - clock, clear, ``scan_en`` and scan chain of the domain around the
       group; data tied low
   * - ``nand2``, ``nor2``, ``inv``, ``mux2``, ``xor2``, ``a21o``, ``buf``
     - ``sg13g2_nand2_1``, ``nor2_1``, ``inv_2``, ``mux2_1``, ``xor2_1``,
       ``a21o_1``, ``buf_2``
     - inputs tied, outputs open
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - open, for a fix's own long wires
   * - ``tie_high``, ``tie_low0``, ``tie_low1``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 8, 6 and 2 loads (the flops' data on ``tie_low1``)

Groups are named for their region (``spare_band_07``, ``spare_center_03``,
``spare_channel_12``, ``spare_dn_01``, ``spare_up_04``) and their cells
``<group>_<cell>``. The floorplan lays a lattice of group centres over the
south band, the center region and each SRAM channel, with the fewest rows and
columns that keep every point within 146 um of a centre. A group's cells
reach 17 um either side of its centre, which widens the columns. The SRAM
columns get none. That gives 69 groups: 34 in the band (4 of them in each port
corner), 12 in the center and 23 in the channels and under the shorter tracker
SRAM, with 966 cells and 17,026 um2, 1.45% of the 66,408 placed cells and
0.91% of their area in the release layout, where the farthest logic cell
lies 142.5 um from a spare.

A spare flop's clock is the free-running output of its domain's clock mux,
so the tree builder hangs it on a leaf like any register, and its clear is
the one that most registers on that clock share (the core, ``dn`` write or
``up`` write reset). Scan stitching puts it in the local chain. A fix then
moves only the flop's data input and output. Gates and ties are kept from
repair, resizing, buffer removal and tie sharing from the floorplan on. The
flops are kept from the first repair on, and set free only while the clock
trees reconnect their clock pins.

Each of the 223 signal input bits, the clock inputs included, gets one
``sg13g2_antennanp`` (``pin_diode_<port>``) beside the cell nearest the pin
on the port net, once the port buffers and the ``scan_en`` and reset trees
stand. The diodes are kept from repair.

The identity register's revision comes from ``ste_revision``, which holds a
``sg13g2_tiehi`` and a ``sg13g2_tielo`` for each bit, both kept through
synthesis and layout. After the first placement each pair is set side by
side on the row nearest the used cell and held there, so the bit's net
reaches the used cell's pin by a Via1 and Metal2, and the other pin lies
2.5 um away.

The floorplan check keeps measuring the design's own cells against the 58%
starting utilization and states the spares and diodes beside it, and the
region check counts them against 65%. ``make check-spares`` requires every
spare group of the final database to be complete and wired as a fix expects,
every logic cell to lie within 150 um of a spare cell, centre to centre, and
no Metal2 or Metal3 fill over a signal pin of a spare cell.
``make check-revision-ties`` requires each revision bit's other tie cell in
the same row with its pin within 5 um of the used pin, the used pin reached
through a Via1 with Metal2 on it and no Metal1 of the net at the cell, and
the RTL's value. In the release layout the design's own cells give 58.70%
starting utilization and 59.43% with the spares and the 223 diodes
(1,214 um2), and the south band, the fullest region, reaches 64.8% with
8,390 um2 of spares and 746 um2 of diodes in it.

Metal fixes
-----------

A metal fix changes Via1 and the metal and via layers above it (Metal2, Via2,
Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2) and nothing else. Every cell keeps its place, and Metal1, the
contacts and the device layers stay as released, so only the upper masks are
made again. The fix joins the spare cells, their open diodes and the
revision ties of the section above into the design.

You write the fix as a change script on the release's final database, and
its change to the RTL, the model and the bench as a patch that make applies
to a copy of ``rtl/``, ``model/`` and ``tb/``. ``eco/metal_trial/`` holds a
complete example. The script is Tcl with these commands:

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``connect_pin INSTANCE PIN NET``
     - moves the pin onto the net, off the net that it was on
   * - ``disconnect_pin INSTANCE PIN``
     - leaves the pin open
   * - ``create_net NAME``
     - makes a new net, such as the output of a spare gate
   * - ``pin_net INSTANCE PIN``
     - returns the net of a pin, for the commands above
   * - ``move_revision_bit BIT high`` (or ``low``)
     - moves the loads of the bit's net onto its tie-high (or tie-low)

Then run::

    make eco-metal ECO_BASE=build/ste ECO_CHANGE=eco/NAME/change.tcl ECO_OUT=build/NAME

``flow/eco_metal.tcl`` reads ``7_final.odb`` of ``ECO_BASE`` and runs the
script. Every net that gains or loses a pin loses its wires and is routed
again, with its vias kept inside the Metal1 pins, while the wiring of every
other net is held as fixed wiring, since the router otherwise moves
neighbouring wires to make way. A routed net that breaks an antenna rule gets
the nearest free spare diode and is routed again, for up to three rounds. The
stage stops if a cell was moved, added or removed, if another net's wiring
changed, if a routed net has a Metal1 wire or patch, or if a router
violation, an antenna violation or an open is left. It writes the final
database, DEF, netlist, the parasitics of each corner and the GDS into
``ECO_OUT``, with its summary in ``reports/eco_metal.rpt``. ``make eco-metal``
then runs ``make check-gds-base``, which compares the GDS with the release's
on every layer below Via1, merged shapes and texts, and fails on any
difference. Only the GDS shows a via whose Metal1 landing stands out of its
pin, which the router may leave. ``make check-gds-base-bad`` shows the
compare failing on a copy of the release with one cell moved a site, one with
one Via1 landing lengthened on Metal1, and on a filled release with one Metal1
fill shape shortened, one Activ fill shape taken away and the Metal3 no-fill
marker cut short.

On a filled release the Activ, GatPoly and Metal1 fill stay as released, with
the base layers. The router takes fill for fixed metal and keeps its own
spacing from it, so the stage routes the change with the fill in place. It
then takes away each fill shape on Metal2 and above that stands closer to a
routed net's wires than the fill stage keeps fill from wires (the spacings of
the fill settings, wider from clock nets), and never Metal1 fill. Where the
fill leaves the router a violation or an open, the change is routed again with
the fill on Metal2 and above set aside, and every shape that keeps its spacing
from the new wires is given back. The stage stops if fill was added, if fill
is gone that it did not take away, or if fill is left too close, and
``reports/eco_metal.rpt`` gives the shapes taken away on each layer. The GDS
step takes the Activ and GatPoly fill and the no-fill markers from the
release's GDS unchanged, and ``make check-gds-base`` compares that fill, the
Metal1 fill and the markers of every layer with the rest.

Sign the fix off with a configuration of its own (``signoff/metal_trial.toml``
is the example). It includes the locked limits, takes the patched RTL's own
synthesis as ``files.synth``, and holds the fix to the release DEF with a
``[frozen]`` table that keeps ``base_layers``, ``pins`` and ``outline``. Leave
``layers`` out, because the frozen check counts a moved Via1 as a change of
Metal1.

Take the spare group beside the logic that the fix joins. In the trial, a
spare flop 2.25 mm from its load saw 0.46 pF at the slow corner, against the
0.3 pF that its Liberty allows.

Routing keeps Metal2 off each revision bit's unused tie cell with an
obstruction, and the stage takes it away for a bit that it moves. Without it,
other nets' Metal2 covered the unused pin of five of the eight bits on each
of the first two release 1.4 layouts, and the router found no way in. With
it, the stage moved all eight bits of a scratch copy in one change (0x02 to
0xFD), and ``make check-revision-ties`` fails where another net's Metal2 or
Metal2 fill covers an unused pin.

Metal fill
----------

The kit's density rules hold every 800 by 800 um window of each metal to 25%
to 75% with its fill, and the whole layer to 35% to 60% on Metal1 to Metal5
and 25% to 70% on TopMetal1. Without fill the block's Metal2 to Metal5 lay at
23% to 28% and 14%, and TopMetal1 at 23.5%. The block therefore fills itself,
and a chip run of the kit's filler leaves it alone.

Fill is drawn in three steps, so that the last timing repair judges its paths
with the fill's load and the final database, the GDS and the views all hold
it:

.. list-table::
   :header-rows: 1

   * - layers
     - step
     - where
   * - Metal2 to Metal5, TopMetal1
     - ``flow/fill.tcl``, the stage after routing
     - core, clear of all wiring, pins and the macros' obstructions
   * - Metal1, and the other layers again after a repair
     - ``flow/eco.tcl``, the repair stage, after its last placement change
     - as above
   * - Activ, GatPoly, no-fill markers
     - ``flow/fill_gds.py``, on the merged GDS
     - outside every cell and macro

The fill stage extracts the routed layout with its fill joined to VSS for the
extraction alone and drawn again as fill afterwards, so the repair stage reads
parasitics that count the fill as grounded metal, the worst case for the wire
beside it, while the fill can still be taken away. The router's extraction
counts floating fill at about half of the grounded figure and does not serve.
Before its changes the repair stage takes every fill shape out, so that the
router finds room for some thousand changed nets as it did before the fill,
and once they are routed it draws the fill of every layer again, clear of all
wiring. Metal1 fill always comes last, because a cell that a repair adds could
land on it. The SRAM reads, whose one stage is the macro's 6.92 ns
clock-to-output, are set by the SRAM clock lead of the clock trees, and they
met the repair margin of 0.75 ns with the fill counted, so the repair left
them alone.

Activ and GatPoly are not layers of the technology LEF, so the database can't
hold their fill. Their density passes without fill (Activ 38%, GatPoly 19.5%),
and their fill goes only where a cell leaves room, mainly the SRAM halos.

Fill shapes are 1 to 3 um by 1 to 5 um on Metal1 to Metal5 and 5 to 10 um
squares on TopMetal1, 0.42 um apart (3.0 um on TopMetal1), floating. They
keep the kit's whole fill-to-other spacing from the outline, 0.42 um on
Metal1 to Metal5 and 3.0 um on TopMetal1 (1.1 um on Activ and GatPoly),
because a chip wire may come up to the outline. The SRAMs draw no Metal5 and
no TopMetal1, and a window over the top row of macros is over 70% macro, so
Metal5 and TopMetal1 are filled over the macros too, clear of the macro grid's
straps and vias. Metal1 to Metal4 fill stays off the macros, whose
obstructions cover those layers. Metal2 and Metal3 fill stay 0.5 um clear of
every spare cell's signal pin and every unused revision tie, so that a fix can
still land a Via1 there. TopMetal2 is the chip's and gets no fill.

Fill stands 0.42 um from signal wiring, the kit's minimum, and 1.0 um from
clock wiring. Metal2 sets the signal spacing: with fill at 1.0 um from every
wire it reached only 34% of the block against the global 35%, and at 0.42 um
it reaches 35.61% in release 1.6 (35.75% in release 1.5). The clock spacing keeps the trees' insertion delay and
skew, and costs Metal2 about 0.8 points. Timed with the fill as grounded
metal, which is the worst case for the wire beside it, every figure keeps its
margin (release 1.6, runs 71 and 72, on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - limit
     - without fill
     - with fill
   * - setup slack
     - 0 ns
     - +0.911 ns
     - +0.874 ns
   * - hold slack (fast corner)
     - 0 ns
     - +0.074 ns
     - +0.092 ns
   * - capture insertion delay, dn and up
     - 1.0 ns
     - not taken
     - 0.880 and 0.850 ns
   * - capture skew, dn and up
     - 0.3 ns
     - not taken
     - 0.063 and 0.020 ns
   * - core_clk insertion delay
     - 3.0 ns
     - not taken
     - 2.798 ns
   * - core_clk skew
     - 0.6 ns
     - not taken
     - 0.514 ns

The clock figures come from the project's checks on run 72's parasitics, and
the flow's own extraction, which counts the fill too, gives them within 6 ps.
In release 1.5 the fill stage came after the last repair and took 0.26 ns of
setup at the host outputs, whose hold delay cells drove long wires. With the
repair on parasitics that count the fill it takes 0.04 ns. The final stage
extracts the layout with its fill joined to VSS, so that the flow's timing and
the hand-off views count it. ``make fill-timing`` gives the same figures from
sign-off's own extraction (``runs/25-release-1-6.rst``).

Sizing
------

The rule store sets the size, and the first synthesis at the slow corner gave
these counts.

.. list-table::
   :header-rows: 1

   * - ``RULES``
     - cells
     - cells without buffers
     - flops
     - clock gates
     - cell area
   * - 64
     - 40,836
     - 38,397
     - 18,477
     - 108
     - 1.127 mm2
   * - 72
     - 42,884
     - 40,316
     - 19,517
     - 116
     - 1.189 mm2

Both are far below the 110,000 cells that the requirements plan for, so
``RULES`` is set to 72, the top of its accepted range, and the planned size is
corrected to about 43,000 synthesized cells. Nothing is added to reach the
original figure. The locked cell ceiling of 220,000 still applies.

RTL freeze
----------

The RTL was frozen at commit 107cdca, after scan, the clock trees, routing and
the first sign-off runs. The last change before it wrote the FIFO arrival
stamps and the response header fields one entry at a time, because the
sign-off mutant run read the earlier form differently. A later RTL change
needs a reason from a report, a review case or a failing test.

Four changes have been made to the RTL since the freeze, each with its reason
in the review table: the port reset fix of review case S10 (commit 09faa52),
for release 1.2 the rule data hold (32335dc) and the split SRAM access of the
update units (78489de), cases P1 to P6, and for release 1.4 the identity
register's revision from the tie-cell wrapper ``ste_revision`` (836dfa8, case
I3), with no other change of function. Releases 1.3 and 1.5 changed no RTL.

The outline was frozen with the RTL at 4612.32 x 1028.16 um, the size that
58% starting utilization gave, and the floorplan now takes it as a setting.
The port reset fix of review case S10 added 564 synthesized cells (43,448 in
all), and with the core inset of release 1.1, which takes 0.021 mm2 more, the
starting utilization in the core was 58.99%, just inside the floorplan check's
allowance of one point after freeze. The power changes of release 1.2 left
19,523 flops, 132 fewer, and 43,410 synthesized cells, so
the starting utilization is now 58.70%, 0.70 points above the target and
beyond the check's rounding tolerance of 0.41 points. The outline stays as
frozen.
