Fakfak-STE interface
====================

Fakfak-STE counts PCIe transaction-layer packets for the protocol analyzer.
The capture front end sends you one summary record per TLP on each of two
capture ports, one for each link direction. The block classifies every record
against a set of value-and-mask rules, adds it to one bin in each of three key
profiles, and pairs each completion with its non-posted request to measure
latency. You configure the rules and profiles, and read the counters back, over
the host link. This document gives everything that can be seen at the ports,
and is meant to be complete enough to verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``core_clk``
     - in
     -
     - core clock, 125 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``dn_fclk``
     - in
     -
     - downstream forwarded clock, 125 MHz, asynchronous to ``core_clk``
   * - ``dn_data[63:0]``
     - in
     - ``dn_fclk``
     - downstream record beat
   * - ``dn_valid``
     - in
     - ``dn_fclk``
     - beat valid
   * - ``dn_last``
     - in
     - ``dn_fclk``
     - second beat of a record
   * - ``dn_rst_n``
     - in
     - async
     - downstream port reset, active low
   * - ``up_fclk``, ``up_data[63:0]``, ``up_valid``, ``up_last``, ``up_rst_n``
     - in
     - ``up_fclk``
     - the same for the upstream port
   * - ``host_in_data[63:0]``
     - in
     - ``core_clk``
     - command beat
   * - ``host_in_valid``
     - in
     - ``core_clk``
     - command beat valid
   * - ``host_in_ready``
     - out
     - ``core_clk``
     - the block takes the beat
   * - ``host_out_data[63:0]``
     - out
     - ``core_clk``
     - response beat
   * - ``host_out_valid``
     - out
     - ``core_clk``
     - response beat valid
   * - ``host_out_ready``
     - in
     - ``core_clk``
     - the host takes the beat
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` for every register and holds every reset inactive
   * - ``scan_en``
     - in
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``scan_clk``
     - scan chains 0 to 15

In functional operation ``scan_mode``, ``scan_en`` and ``scan_in`` must be 0.
``scan_out`` then carries no meaning.

Capture ports
-------------

A record is two beats on one port. Each beat is taken on the rising edge of
the port's forwarded clock while ``valid`` is 1. Valid may drop between the two
beats of a record and between records. There is no backpressure.

.. list-table::
   :header-rows: 1

   * - beat
     - ``last``
     - ``data[63:32]``
     - ``data[31:0]``
   * - 0
     - 0
     - header dword 0
     - header dword 1
   * - 1
     - 1
     - header dword 2
     - timestamp

The header dwords are those of the TLP as defined by the PCI Express Base
Specification (section 2.2, transaction layer packet format), with bit 31 of a
dword being bit 7 of its first byte. The timestamp is a free-running 32-bit
count, the same time base on both ports.

Each port keeps a first-beat flag, cleared by reset.

.. list-table::
   :header-rows: 1

   * - beat taken
     - flag
     - action
   * - ``last`` = 0
     - clear
     - hold the beat as beat 0, set the flag
   * - ``last`` = 0
     - set
     - count one malformed record (the abandoned one), hold the new beat as beat
       0, keep the flag set
   * - ``last`` = 1
     - set
     - the record is complete, clear the flag
   * - ``last`` = 1
     - clear
     - drop the beat, count one malformed record

A complete record enters the port's FIFO, which holds 8 records. If the FIFO
is full when the record completes, the record is dropped and counted as an
overflow. A record is dropped as overflow only when at least 7 earlier records
of its port, counted from their last beats at the pins, have not yet been
merged. Dropped records are never classified or counted in a bin.

A complete record enters the FIFO at the next rising edge of the port's clock
after the edge that takes its last beat, and an overflow or malformed count
moves one edge after that. If the clock stops before then, the record or count
waits in the port until the clock runs again, and a reset of the port or of
the core discards it with the records in flight.

Record fields
~~~~~~~~~~~~~

The classifier takes these fields from every record. ``Fmt`` and ``Type`` are
DW0[31:29] and DW0[28:24].

.. list-table::
   :header-rows: 1

   * - field
     - bits in the field vector
     - taken from
   * - kind
     - 63:57
     - ``{Fmt[1:0], Type[4:0]}``
   * - traffic class
     - 56:54
     - DW0[22:20]
   * - length
     - 53:44
     - DW0[9:0]
   * - requester ID
     - 43:28
     - completion: DW2[31:16], any other TLP: DW1[31:16]
   * - completer ID
     - 27:12
     - completion: DW1[31:16], configuration request: DW2[31:16], any other
       TLP: 0
   * - tag
     - 11:4
     - completion: DW2[15:8], any other TLP: DW1[15:8]
   * - low address
     - 3:0
     - completion: DW2[5:2] (lower address), 3-dword request that is not a
       message: DW2[5:2], any other TLP: 0

A TLP is a completion when ``Type[4:1]`` is 0101, a configuration request when
``Type[4:1]`` is 0010 and a message when ``Type[4:3]`` is 10. A TLP carries
data when ``Fmt[1]`` is 1.

The record's payload is ``4 * length`` bytes when the TLP carries data, with a
length of 0 standing for 1024 dwords (4096 bytes), and 0 bytes otherwise.

Classification
--------------

The block holds ``RULES`` rules, numbered from 0. Each rule has a 64-bit value,
a 64-bit mask and an enable bit. Rule *r* hits a record when it is enabled and
``((vector ^ value) & mask) == 0``. A mask bit of 1 compares that bit of the
field vector. Rule 0 has the highest priority, and the record's hit index is
the number of the lowest-numbered rule that hits.

Key profiles
~~~~~~~~~~~~

Each of the three profiles maps a record to one of its 512 bins.

.. list-table:: Profile register
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``enable``
     - the profile counts records
   * - 1
     - ``count_miss``
     - a record that hits no rule is counted in ``miss_bin``
   * - 4:2
     - ``field_select``
     - the field that fills the low bits of the bin (table below)
   * - 7:5
     - ``index_bits``
     - *k*, the number of hit-index bits in the bin, 0 to 7
   * - 24:16
     - ``miss_bin``
     - bin for records that hit no rule

.. list-table:: Field select
   :header-rows: 1

   * - code
     - field *f*
   * - 0
     - direction (0 downstream, 1 upstream)
   * - 1
     - traffic class
   * - 2
     - tag
   * - 3
     - kind
   * - 4
     - requester ID bits 8:0
   * - 5
     - completer ID bits 8:0
   * - 6
     - length bits 8:0
   * - 7
     - low address

For a record with hit index *h*, the bin is
``((h << (9 - k)) | (f & ((1 << (9 - k)) - 1))) & 511``.
A record that hits no rule is counted in ``miss_bin`` when ``count_miss`` is 1,
and not counted by that profile otherwise. A disabled profile counts nothing.
Every bit of the profile register that the table does not name reads as 0 and
is ignored on writes.

Latency
~~~~~~~

The latency tracker keeps one entry for each direction and tag, 512 in all.
An entry holds the request's timestamp, its requester ID and a valid flag.

A non-posted request is a memory read (``Fmt[1]`` = 0, Type 00000), a locked
memory read (Type 00001), an I/O read or write (Type 00010), a configuration
read or write (Type 00100, 00101) or an atomic operation (``Fmt[1]`` = 1, Type
01100, 01101, 01110). For Types 00001, 00010, 00100 and 00101 ``Fmt[1]`` may
take either value. A request from direction *d* writes
entry ``{d, tag}`` with its timestamp and requester ID and sets the valid flag.
A request on a valid entry replaces it.

A completion from direction *d* looks up entry ``{!d, tag}``. It matches when
the entry is valid and holds the completion's requester ID. A matching
completion carries the latency ``(timestamp - request timestamp) mod 2^32``,
in timestamp ticks. A completion that does not match carries no latency and
changes no entry.

A matching completion clears the valid flag when it is the request's final
completion. It is final when it carries no data, or when

``byte_count + lower_address[1:0] <= 4 * length``

with ``byte_count`` = DW1[11:0] (0 standing for 4096), ``lower_address`` =
DW2[6:0] and a length of 0 standing for 1024. Each completion of a split read
therefore gets its own latency, and a completion for a request that was lost
(to an overflow or a port reset) finds the entry cleared and carries none.

Every record sees the effect of every record merged before it. A completion
merged in the cycle right after its request matches it.

Counter word
~~~~~~~~~~~~

Each bin holds one 128-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - update by a record
     - cleared value
   * - 127:104
     - ``count``
     - plus 1
     - 0
   * - 103:64
     - ``bytes``
     - plus the payload bytes
     - 0
   * - 63:32
     - ``latency_sum``
     - plus the latency, only when the record carries one
     - 0
   * - 31:16
     - ``latency_min``
     - ``min(latency_min, L)``, only when the record carries a latency
     - 0xFFFF
   * - 15:0
     - ``latency_max``
     - ``max(latency_max, L)``, only when the record carries a latency
     - 0

``L`` is the latency clamped to 65535. The three sums saturate at their full
scale (``count`` at 2^24 - 1, ``bytes`` at 2^40 - 1, ``latency_sum`` at
2^32 - 1) and stay there until the bin is cleared.

A record updates the word of its bin in each profile that counts it. The
result is the same as if the records were applied one at a time in merge
order, whatever their distance in cycles, so records on one bin 1 to 5 cycles
apart each see all the updates before them.

Host link
---------

Both directions are 64-bit valid/ready streams on ``core_clk``. A beat passes
in a cycle in which valid and ready are both 1. The host may hold
``host_in_valid`` with its beat while ``host_in_ready`` is 0. A beat that has
not passed may be changed or withdrawn. The block holds ``host_out_valid``
with its beat while ``host_out_ready`` is 0. A command is one or more beats,
the first being a header. The beats of a command may have idle cycles between
them. Commands are executed in order, and responses return in command order.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode, header [63:56]
     - command
     - beats
     - header fields
     - response
   * - 0x01
     - rule write
     - 3
     - [46:40] rule number, [32] enable. Beat 1 is the value, beat 2 the mask.
     - none
   * - 0x02
     - profile write
     - 1
     - [41:40] profile, [24:0] profile register
     - none
   * - 0x03
     - counter read
     - 1
     - [41:40] profile, [32] clear, [8:0] bin
     - counter data
   * - 0x04
     - status read
     - 1
     - [3:0] status register
     - status data

All other header bits must be 0. A header with any other opcode, a rule number
of ``RULES`` or more, or profile 3 is dropped as one beat and counted in the
``bad_commands`` status register.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - opcode, header [63:56]
     - response
     - beats
     - header fields
     - data beats
   * - 0x83
     - counter data
     - 3
     - [41:40] profile, [32] clear, [8:0] bin, as in the command
     - beat 1: word[127:64], beat 2: word[63:0]
   * - 0x84
     - status data
     - 2
     - [3:0] status register
     - beat 1: the register's value

All other header bits are 0.

Status registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - number
     - register
     - meaning
     - cleared by
   * - 0
     - ``dn_records``
     - downstream records taken by the merge
     - ``core_rst_n``, ``dn_rst_n``
   * - 1
     - ``up_records``
     - upstream records taken by the merge
     - ``core_rst_n``, ``up_rst_n``
   * - 2
     - ``dn_overflow``
     - downstream records dropped because the FIFO was full
     - ``core_rst_n``, ``dn_rst_n``
   * - 3
     - ``up_overflow``
     - upstream records dropped because the FIFO was full
     - ``core_rst_n``, ``up_rst_n``
   * - 4
     - ``dn_malformed``
     - downstream malformed records
     - ``core_rst_n``, ``dn_rst_n``
   * - 5
     - ``up_malformed``
     - upstream malformed records
     - ``core_rst_n``, ``up_rst_n``
   * - 6
     - ``bad_commands``
     - dropped command headers
     - ``core_rst_n``
   * - 7
     - ``identity``
     - [7:0] ``RULES``, [15:8] the design revision
     - constant

Registers 0 to 6 are 32-bit counts that wrap, returned in bits 31:0 with bits
63:32 at 0. Registers 8 to 15 read as 0. Overflow and malformed counts are
kept in the port's clock and reach the status register within 5 core cycles
of the rising edge at which the count moves, the second after the edge that
takes the beat.

The revision takes a new value with every change that reaches the masks,
whether a new set of base layers or a metal-only fix. Each bit is set in
metal, by the Via1 and Metal2 wire that join its net to one of two tie cells
placed side by side, so a metal-only fix moves the revision without new base
layers.

.. list-table::
   :header-rows: 1

   * - release
     - revision
     - note
   * - 1.0 to 1.3
     - 0x01
     - a constant of the status read, before the tie cells
   * - 1.4
     - 0x02
     - first release with the revision set in metal
   * - 1.5
     - 0x02
     - kept, although the fill reached every mask layer
   * - 1.6
     - 0x03
     - new base layers, with moved cells
   * - 1.7
     - 0x04
     - new base layers, with rebuilt clock trees and moved hold cells

A part that reads 0x02 can therefore be of release 1.4 or 1.5. From release
1.6 on, every release whose change reaches the masks reads a value of its
own.

Ordering and collisions
-----------------------

Every record and every rule write, profile write and counter read passes one
merge, one slot a cycle. The merge order decides every outcome below.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Records from both ports whose last beats reach the pins less than 24 ns
       apart
     - merged in either order
   * - Records whose last beats reach the pins 24 ns or more apart
     - merged in the order of their last beats
   * - Both ports have a record ready at the merge in the same cycle
     - downstream first
   * - Records on one bin, 1 to 5 cycles apart or more
     - each sees the updates of all records merged before it
   * - Counter read among records on its bin
     - the response holds exactly the records merged before the read. With
       clear, records merged after it start from the cleared word, so no record
       is lost or counted twice
   * - Rule or profile write among records
     - records merged before the write see the old setting, records after it
       the new one
   * - Request and its completion, any distance
     - the completion matches when merged after the request
   * - Tag reuse
     - a new request replaces the entry, valid or not
   * - Commands and records
     - records have priority. A command that has waited 32 cycles takes the
       next slot
   * - Status read
     - returns the register's value at its turn in command order.
       ``dn_records`` and ``up_records`` are those of a point in the merge
       order after every earlier command and before every later one

Resets
------

``core_rst_n`` is asserted asynchronously in every domain. A port reset is
asserted asynchronously in its capture port and FIFO write side, and two or
three core edges later in the port's core-side logic. Every reset is released
synchronously in each domain it reaches. Hold each reset low for at least
48 ns, about six cycles of the slowest clock.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - recovery after release
   * - ``core_rst_n``
     - everything: rules (disabled, value and mask 0), profiles (disabled), the
       latency entries, both FIFOs and capture ports, the host link and its
       partial commands and responses, the status registers. Every bin is then
       cleared by a walk of 512 cycles.
     - 540 core cycles (4.32 us)
   * - ``dn_rst_n``
     - the downstream capture port, its FIFO and its records on the way to the
       merge, ``dn_records``, ``dn_overflow`` and ``dn_malformed``
     - 64 ns
   * - ``up_rst_n``
     - the same for the upstream port
     - 64 ns

During a reset a port takes no record, and records that arrive are neither
counted in a bin nor as overflow or malformed. A port starts to take records
again within the recovery time. A record whose first beat reaches its pins at
the recovery time or later is accepted, and one that arrives earlier may be
accepted or ignored. A last beat that is the first beat a port takes after its
reset ends belongs to a record cut by the reset, so it is dropped without a
malformed count. During the core reset and the clearing walk
``host_in_ready`` is 0 and ``host_out_valid`` is 0.

A port whose forwarded clock has stopped can still be reset, and its release
then waits for the clock, while the rest of the block runs on. Where a
forwarded clock is stopped when a reset or the clearing walk ends, that port's
recovery ends 64 ns after the clock's first rising edge back, and for
``core_rst_n`` no earlier than 540 core cycles after the release.

A record that the merge takes within two core cycles after a port reset pin
falls may still be counted in its bins, but not in ``dn_records`` or
``up_records``. A record whose last beat reached the pins at least 18 core
cycles (144 ns) before the pin fell, while the merge was not busy with the
other port or with commands, and the port's clock gave the next rising edge
after the one that takes the last beat, has been merged and is counted in its
bins. Under contention each slot that the merge gave to a command or to a
record of the other port in between adds one core cycle to the 18. A port
reset never lets a record be counted twice or with damaged fields, whatever
its length, and at most the records in flight are lost. A pulse shorter than
48 ns is designed to reset the port as well and can at most add one record to
the overflow count.

A core reset discards any partial command and any partial response. The first
beat that the host link takes after it is a header, so the host must also
restart its packet state when it asserts ``core_rst_n``.

Latency through the block
-------------------------

A record's counter write comes at most 18 core cycles after its last beat
reaches the pins, when the merge is not busy with the other port, and the
port's clock gives the next rising edge after the one that takes the last
beat. Under contention the counter write comes at most one core cycle later
for each slot that the merge gives to a command or to another record of
either port between the record's last beat and its own slot.
