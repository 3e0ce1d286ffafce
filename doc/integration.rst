Integration notes
=================

Fakfak-STE is delivered as a hard block for the chip's south-center strip,
between the capture front end to the south and the trace buffer and host
interface to the north. You place it and time its ports from the views that
``make views`` writes into ``build/ste/views``, with the chip-level
constraints in ``constraints/integration/``. ``make check-views`` does exactly
that from the views alone and compares the result with the flat layout. Every
figure below names the run that made it (see ``runs/index.rst``).

Release 1.7 has new base layers, with rebuilt clock trees and hold repair,
and its flow draws the fill (see Metal fill and density). Every figure is of
the release 1.7 layout (final DEF ``4aff6984``, GDS ``eb44125a``). Run 87 is
its recorded sign-off from a clean checkout, and run 89 its timing with the
fill counted. Run 92, ``make signoff`` from a clean checkout of 09e182e,
rebuilt the same DEF and GDS and wrote the check reports that the pins,
antennas, clocks, resets, scan and data sheet below quote, from
``make check-ports``, ``make check-clocks`` and ``make check-views``, at both
corners, flat and from the views. The views and the flat timing count the
fill as grounded metal. The outline, the pins and the supply straps are those
of release 1.3. Every signal pin keeps the place that it had in release 1.0,
and so does every supply strap but the east-most VDD strap (see Placement and
power).

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ste.gds``
     - the layout, standard cells and SRAMs merged
   * - ``ste.lef``
     - abstract with pins, each layer obstructed over the outline, and the
       TopMetal1 supply pins
   * - ``ste_slow.lib``, ``ste_typ.lib``, ``ste_fast.lib``
     - functional timing models at slow (1.08 V, 125 C), typical and fast
       (1.32 V, -40 C), each written with that corner alone, with recovery
       checks and a minimum low pulse width of 48 ns on the three resets, and
       clear arcs from each reset to the outputs that it clears
   * - ``ste_shift_slow.lib``, ``ste_shift_typ.lib``, ``ste_shift_fast.lib``
     - the same for scan shift, with ``scan_mode`` and ``scan_en`` at 1, and
       the setup and hold checks of ``scan_en`` against ``scan_clk``
   * - ``ste.v``
     - the final netlist, with the scan chains stitched
   * - ``ste_slow.spef``, ``ste_fast.spef``
     - parasitics of the final layout at maximum and minimum RC
   * - ``ste.sdc``, ``ste_shift.sdc``
     - the block's own constraints of each mode

Use ``constraints/integration/func.sdc`` and ``shift.sdc`` as the starting
point of your own constraints. They clock the host's and the tester's
registers as a chip tree balanced to the block's insertion delay, which the
models report, and carry the budgets of this document only.

Pins
----

Every signal pin is on Metal2 or Metal4 at the block's edge. Spans are along
the edge from the west corner.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - span um
   * - downstream capture
     - ``dn_fclk``, ``dn_data[63:0]``, ``dn_valid``, ``dn_last``, ``dn_rst_n``
     - south, west end
     - 141.5 to 244.4
   * - upstream capture
     - ``up_fclk``, ``up_data[63:0]``, ``up_valid``, ``up_last``, ``up_rst_n``
     - south, east end
     - 4371.3 to 4472.7
   * - host link and core reset
     - ``host_in_*``, ``host_out_*``, ``core_rst_n``
     - north, middle
     - 2321.7 to 2432.7
   * - core clock
     - ``core_clk``
     - north, middle
     - 2579.0
   * - scan
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - north, middle
     - 2845.8 to 2945.9

Antenna data at the pins
------------------------

Every signal pin of ``ste.lef`` carries the antenna areas that its net
reaches inside the block, in the form of the kit's cell LEF. ``make views``
writes them from the routed layout, and ``make check-views`` holds each pin's
gate and diffusion area to the kit's cell areas summed over the pin's net in
the final database. ``build/ste/reports/views/antenna.tsv`` lists every pin
with the cells on its net.

.. list-table::
   :header-rows: 1

   * - statement
     - content
   * - ``ANTENNAGATEAREA``, under ``ANTENNAMODEL OXIDE1``
     - gate area of the cell inputs on the pin's net
   * - ``ANTENNADIFFAREA``
     - diffusion on the net, the driver's for an output and the pin
       diode's for an input
   * - ``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALMETALSIDEAREA``,
       ``ANTENNAPARTIALCUTAREA``
     - the block's own wire and vias on the net, by layer
   * - ``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``, ``ANTENNAMAXCUTCAR``
     - the cumulative ratio that the block's own wire reaches, by layer

The gate and diffusion areas stand on the highest layer that the pin's net
uses inside the block, not on the pin's own layer, because the gate or the
diode joins the pin only once that layer is made. Your antenna check must
count them from that layer up, as OpenROAD's ``check_antennas`` does. The
release layout's pins carry the following (run 92):

.. list-table::
   :header-rows: 1

   * - pins
     - gate um2
     - diffusion um2
   * - every other input
     - 0.2132 (``sg13g2_buf_2``)
     - 2.0154
   * - ``core_clk``, ``dn_fclk``, ``up_fclk``
     - 0.2262 (``sg13g2_mux2_2``)
     - 2.0154
   * - ``core_rst_n``, ``scan_en``
     - 1.4508 (``sg13g2_buf_16``)
     - 2.0154
   * - ``scan_mode``
     - 0.7254 (``sg13g2_buf_8``)
     - 2.0154
   * - every output
     - none
     - 0.7068 (``sg13g2_buf_2``)

The diffusion of 2.0154 um2 is one ``sg13g2_antennanp`` on each input net,
named ``pin_diode_`` with the port's name. With it the kit allows a
cumulative ratio of 40,308, so a chip wire of any length is discharged from
the diode's layer up. For the 0.7068 um2 of an output's driver the kit
allows 14,136.

Your chip keeps its own wires within the kit's ratio of 200 on every metal
layer below the layer that an input's diode joins, counting the block's own
metal, which the pins give. A chip wire that joins an input's gate before its
diode breaks that ratio at about 213 um on Metal2 to Metal4, and less where
the block's own wire already takes part of it. The chip's drivers and diodes
are the chip's own. ``make check-views`` routes a 600 um Metal3 wire from a
chip pin to the east-most downstream input whose gate joins by Metal3, with
no diode or layer change added by the router, and runs ``check_antennas`` on
every chip net.

On the release layout the long wire goes to ``dn_data[32]`` and reaches a
cumulative ratio of 582 against the 40,308 that its diode allows, and no chip
net breaks the rule (run 92). Every input diode stands within 19.9 um of the
cell nearest the pin on its net, 2.4 um at the median (run 92, cell origins).
Without the inputs' diffusion in the abstract the same check fails, which its
bad case shows. A stricter copy of the kit's antenna deck, which gives a gate
no credit for a diode on a layer that the diode has not yet joined, ran on the
chip of run 92's check with the block's GDS merged in (``make views-chip-gds``
writes it) and gave no marker (run 94). On the first release 1.4 layout
the diodes of 107 input nets had been pushed to the edge of the port fences
and joined above the gate's layer, and that check failed with a ratio of 681
(``runs/14-pin-antennas.rst``).

Placement and power
-------------------

The block is 4612.32 by 1028.16 um, the outline frozen with the RTL, and
routes signals on Metal1 to Metal5 only. The core is inset 1.44 um from the
west and east edges, 1.68 um from the south and 2.10 um from the north, so
every shape of the GDS but the signal pins ends at least half its layer's
spacing inside every edge (0.82 um on TopMetal1, 0.90 um on NWell).
``make check-outline`` holds each layer to the half spacing that it reads
from the kit's technology LEF and rule values, and fill (datatype 22) to its
whole fill-to-other spacing (0.42 um on Metal1 to Metal5, 3.0 um on
TopMetal1, 1.1 um on Activ and GatPoly). Only the signal pins reach the edge,
as 0.2 by 0.72 um shapes that end flush with it, and the no-fill markers
(datatype 23), which cover the whole outline and which the check takes as
markers. The LEF abstract covers the GDS on every routing layer and ends at
the outline, so you may abut any edge with no keep-off distance.

VDD and VSS are TopMetal1 straps of 4 um, running north to south at a 40 um
pitch for each net. The east-most VDD strap is the one supply pin that has
moved since release 1.0, because at its old place it ended 0.32 um inside the
east edge, under half of TopMetal1's 1.64 um spacing.

.. list-table::
   :header-rows: 1

   * - supply pin
     - releases 1.0 and 1.1, x um
     - now, x um
   * - east-most VDD strap
     - 4608.00 to 4612.00
     - 4606.32 to 4610.32

It now stands 38.32 um east of the VDD strap before it. Join the straps from
the chip's TopMetal2 grid with TopVia2 over their whole length, and move the
vias onto the east-most VDD strap if your grid was made for release 1.0 or
1.1. The block draws nothing on TopMetal2.

The block takes 126.1 mW at the typical corner while both ports run at full
rate and all three profiles count every record, averaged over the workload's
traffic stretch from 7998 to 104022 ns, without the fill (run 87). Of this,
the SRAMs take 50.7 mW, sequential cells 43.3 mW, the clock trees 18.5 mW and
other logic 13.7 mW, and leakage is 0.03 mW. With the fill counted as grounded
metal it takes 127.4 mW (run 89). The 138 spare flops take 0.76 mW of the
sequential figure (``make power-breakdown`` on run 92's sign-off), all of it
internal power at their clock pins, because their data is tied low. The
block's own static drop at that power, fed at every strap, is 0.082% of the
supply on VDD (0.99 mV) and 0.05% on VSS, so nearly all of the 2% limit is
left for the chip's grid above it, and the two drops add. Release 1.2's figure
of 107.5 mW was taken with update unit 2 idle and is superseded.

Metal fill and density
----------------------

The block is filled to the kit's density rules in its own flow, and its GDS
carries the kit's no-fill marker (datatype 23) over the whole outline on each
layer that it fills, so that a chip run of the kit's filler leaves the block
alone.

.. list-table::
   :header-rows: 1

   * - layer
     - filled by
     - no-fill marker over the block
   * - Activ, GatPoly
     - the block, outside its cells and macros (SRAM halos)
     - Activ only (1/23); the kit's filler keeps GatPoly fill out of Activ's
       no-fill area, and its GFil.i allows no larger GatPoly marker than
       400 by 400 um
   * - Metal1 to Metal5
     - the block, Metal1 to Metal4 off the SRAMs
     - 8/23, 10/23, 30/23, 50/23, 67/23
   * - TopMetal1
     - the block, over the SRAMs too
     - 126/23
   * - TopMetal2
     - the chip
     - none

Fill shapes are floating and datatype 22. They stand at least their whole
fill-to-other spacing inside the outline (0.42 um on Metal1 to Metal5,
3.0 um on TopMetal1, 1.1 um on Activ and GatPoly), so your own shapes may come
up to the outline at their drawing spacing. ``make check-outline`` holds them
there. The abstract obstructs every routing layer from Metal1 to TopMetal1
over the whole outline, fill included.

With its fill the block gives these densities (``make check-density``,
release 1.7, run 87), the windows 800 by 800 um, stepped 100 um from either
corner, since your chip's windows can fall at any offset on the block:

.. list-table::
   :header-rows: 1

   * - layer
     - over the block
     - lowest window
     - highest window
     - kit's rules, block and window
   * - Activ
     - 38.48%
     - 37.70%
     - 39.75%
     - 35 to 55%, 25 to 65%
   * - GatPoly
     - 20.30%
     - 19.53%
     - 21.02%
     - 15% or more
   * - Metal1
     - 42.02%
     - 40.50%
     - 44.16%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 35.92%
     - 29.64%
     - 40.63%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 37.70%
     - 29.08%
     - 44.20%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 41.58%
     - 29.49%
     - 46.69%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 45.73%
     - 32.43%
     - 57.97%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 34.64%
     - 34.62%
     - 34.88%
     - 25 to 70%

The lowest windows of Metal2 to Metal5 all lie between x 2200 and 3000 um. A
chip window that takes in part of the block therefore
gets a share within the window rules from it. TopMetal2 over the block is
yours to fill and route, and the block adds nothing to its global density.

The flow counts the fill in its timing as grounded metal, the worst case for
the wire beside it, and the Liberty models and SPEF of ``make views`` carry
that load. Sign-off's extraction leaves fill out, so ``make fill-timing`` runs
sign-off's timing and power checks again on a copy with the fill joined to
VSS. Fill stands 0.42 um from signal wiring and 1.0 um from clock wiring.
Against the same layout without fill, both extracted by sign-off (runs 92 and
93), the fill takes 0.062 ns from the worst setup slack at the slow corner
(+0.915 to +0.853 ns, where the upper rule compare takes over from an SRAM
read), adds 0.018 to 0.021 ns to each capture clock's insertion delay and
0.043 ns to core_clk's at the slow corner, and raises the worst hold slack at
the fast corner from +0.033 to +0.088 ns. The figures of this document count
the fill where the text says so.

Spare cells and the revision
----------------------------

The base layers carry 69 spare groups, spread so that no logic cell lies more
than 150 um from one, and a design revision that a via sets. A fix after the
masks can therefore be made in Via1 and the layers above it alone.

.. figure:: images/spares.png
   :width: 640

   The 69 spare groups (orange) with the 150 um circle that each reaches, the
   pin diodes (green) and the revision cells (magenta) over the SRAMs (grey),
   drawn by ``make spare-picture`` from the final DEF of run 92.

.. list-table::
   :header-rows: 1

   * - region
     - groups
   * - south band, between the port corners
     - 26
   * - ``dn`` port corner, ``up`` port corner
     - 4, 4
   * - center region
     - 12
   * - SRAM channels and the rows under the shorter tracker SRAM
     - 23

Each group (``spare_<region>_<index>``) holds a ``sg13g2_nand2_1``,
``nor2_1``, ``inv_2``, ``mux2_1``, ``xor2_1``, ``a21o_1`` and ``buf_2`` with
their inputs tied and outputs open, two ``sg13g2_antennanp`` left open for a
fix's own long wires, and two ``sg13g2_sdfrbp_1`` flops. The flops are live:
each is a sink of its domain's clock tree, with its clear on that domain's
reset, ``scan_en`` on the scan enable tree and a place in the local scan
chain, and its data tied low. The spare flops count in the scan chains of the
views (19,661 flops in 16 chains) and in the clock figures below. The spares
are 966 of the 65,642 placed cells (1.47%) and take 17,026 um2, 0.94% of the
placed cell area (``make check-spares``, run 92). They are not counted in the
synthesized cell figure.

The identity register's revision (status register 7, bits 15:8) reads 0x04 in
release 1.7. Each bit has a ``sg13g2_tiehi`` and a ``sg13g2_tielo``
(``u_command.u_revision.g_bit[N].u_high`` and ``u_low``) side by side, with
2.48 to 2.63 um between their pins (``make check-revision-ties``, run 92), and
the bit's net reaches the used one by a Via1 on its pin and Metal2. The interface document gives the value of every
release and says when the revision moves.

Metal fixes
-----------

A later release of the block may be a metal fix of this one. A fix changes
Via1 and the metal and via layers above it, Metal2 to TopMetal2, and nothing
else. Every cell, Metal1, the contacts and the device layers stay as released,
and so do the pins, their places and the outline, which the fix's sign-off
holds against the release. You then take the fix's GDS, netlist, parasitics
and timing views and place the block as before, and status register 7 (bits
15:8) tells which revision a chip carries.

A fix is made with ``make eco-metal``: a change script moves pins of
the release's final database onto the spare cells and revision ties, only the
nets that it touches are routed again, and ``make check-gds-base`` compares
the fixed GDS with the release's on every layer below Via1 and fails on any
difference (the design plan, Metal fixes). One trial fix was made on a copy
of the release database and signed off, and it is not a release (run record
Metal fix trial on release 1.7, run 85). Every revision bit can be moved,
because routing keeps Metal2 off each bit's unused tie cell. A fix keeps the
Activ, GatPoly and Metal1 fill and the no-fill markers as released, and takes
Metal2 to Metal5 fill away only where it stands within the fill's spacing of
a new wire (3 shapes in run 85).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - at the pins
   * - ``core_clk``
     - the chip clock generator, 125 MHz
     - 8.0 ns
     - balanced with the host's registers to the block's insertion delay
   * - ``dn_fclk``, ``up_fclk``
     - forwarded with each port by the front end, asynchronous to
       ``core_clk`` and to each other
     - 7.997 ns at 300 ppm fast, slower with spread or at 0.5% slow
     - data changes 1.4 to 3.6 ns after the rising edge
   * - ``scan_clk``
     - the tester, scan shift only
     - 40 ns
     - balanced with the tester's registers

The block was closed with 0.24 ns of setup and 0.05 ns of hold uncertainty on
every clock, 5% OCV on cell and net delays, early and late, and ideal 50%
duty cycles. Every register uses the rising edge. The clock gates are latches
that are open while the clock is low, so keep each clock's low phase at 45%
of its period or more. Tie ``scan_mode``, ``scan_en`` and ``scan_in`` low in
functional operation.

With the fill counted, ``core_clk`` reaches its registers at most 2.642 ns
after its pin at the slow corner with 0.324 ns of skew, and 1.210 and
0.186 ns at the fast corner (``make check-clocks``, run 92). The models give
the host's and tester's reference latencies that ``constraints/integration/``
reads.

Resets
------

Every reset is active low and asynchronous at its pin. Hold each one low for
at least 48 ns, which the functional models give as the minimum low pulse
width of each reset pin. ``doc/interface.rst`` gives what each reset clears
and the cycle-level rules.

.. list-table::
   :header-rows: 1

   * - reset
     - alone, it clears
     - assertion
     - recovery after release
   * - ``core_rst_n``
     - everything, then every bin by a walk of 512 cycles with
       ``host_in_ready`` low
     - at once in every domain
     - 540 core cycles (4.32 us)
   * - ``dn_rst_n``, ``up_rst_n``
     - its capture port, FIFO and records on the way to the merge, and its
       port's status counts, while the other port and the host link run on
     - at once in the capture port, two or three core edges later on the
       core side
     - 64 ns

Each reset's assertion reaches the outputs through the asynchronous clears of
their registers, so every functional model has a clear arc (output falling,
positive unate) from each reset to each output that it clears. Only
``core_rst_n`` clears functional outputs. ``dn_rst_n`` and ``up_rst_n`` each
reach one output, the scan output of their port's chain, which carries no
meaning in functional operation. Your timer must be told to trace clear and
preset arcs (in OpenSTA, ``sta_preset_clear_arcs_enabled``), or it leaves these
paths out. The figures below are the earliest and latest arrival at the output
after the reset pin falls, driven by ``sg13g2_buf_4`` into 10 fF with 5% OCV,
from the views (``make check-views``, run 92). The flat layout gives the same
within 19 ps, which ``make check-views`` holds to 50 ps.

.. list-table::
   :header-rows: 1

   * - reset
     - outputs cleared
     - slow
     - fast
   * - ``core_rst_n``
     - ``host_in_ready``
     - 7.42 to 8.32 ns
     - 3.14 to 3.55 ns
   * - ``core_rst_n``
     - ``host_out_valid``
     - 7.27 to 8.15 ns
     - 3.09 to 3.49 ns
   * - ``core_rst_n``
     - ``host_out_data[63:0]``
     - 7.10 to 8.27 ns
     - 2.99 to 3.53 ns
   * - ``core_rst_n``
     - ``scan_out[15:0]``
     - 5.62 to 9.32 ns
     - 2.19 to 3.97 ns
   * - ``dn_rst_n``
     - ``scan_out[14]``
     - 4.49 to 5.04 ns
     - 1.85 to 2.09 ns
   * - ``up_rst_n``
     - ``scan_out[15]``
     - 5.48 to 6.13 ns
     - 2.11 to 2.37 ns

A port reset may be asserted in mid-traffic, also with its forwarded clock
stopped: the records in flight at that moment are lost, and none is damaged or
counted twice. Before the front end stops a forwarded clock, it must give two
rising edges after the edge that takes a record's last beat: the first writes
the record into the FIFO and the second moves an overflow or malformed count.
Otherwise that record is counted only when the clock returns, and a port or
core reset before then discards it. The host link has no packet markers, so
the host must restart its own packet state whenever it asserts ``core_rst_n``.
The block discards any partial command or response at the reset and takes the
first beat after it as a header.

Scan
----

Scan is full, muxed-D, with ``scan_mode`` = 1 selecting ``scan_clk`` for
every register at the three clock muxes and holding every reset inactive, and
``scan_en`` = 1 shifting. There are 16 chains, each on one clock domain in
functional operation, with the spare flops in them (``scan_chains.rpt`` of the
placement stage, run 92):

.. list-table::
   :header-rows: 1

   * - chains
     - functional domain
     - flops in each
   * - 0 to 13
     - ``core_clk``
     - 1,217 or 1,218
   * - 14
     - ``dn_fclk``
     - 1,308
   * - 15
     - ``up_fclk``
     - 1,308

Shift at up to 25 MHz. ``scan_in`` and ``scan_out`` have a budget of 10 ns in
and out against the tester's clock, and ``make check-scan`` shifts through
every chain of the final netlist.

``scan_en`` switches only between shift and capture, while ``scan_mode`` is 1
and every register is on ``scan_clk``, so the shift models time it, against
``scan_clk`` alone. The functional models have no arc on it, since it must
be 0 in functional operation, and the shift models have no clear arcs, since
``scan_mode`` holds every reset inactive. It reaches 19,777 pins, the SCE
pins of 19,661 scan flops (19,523 and the 138 spare flops) and of 116 clock
gates. ``constraints/integration/shift.sdc`` leaves it free and gives
it the budget of ``scan_in``. Measured from the ``scan_clk`` edge at the
block's pin, with the uncertainties above, it must be stable over the window
below (``make check-views``, run 92, views and flat layout within 1 ps).

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - slow
     - fast
   * - stable before each rising edge of ``scan_clk``
     - 1.68 ns
     - 0.84 ns
   * - stable after it
     - 2.17 ns
     - 0.75 ns
   * - setup slack with the tester's budget
     - 24.49 ns
     - 27.69 ns
   * - hold slack with the tester's budget
     - 1.30 ns
     - 0.58 ns

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the block's pins
   * - ``dn_data``, ``dn_valid``, ``dn_last``
     - ``dn_fclk``, rising edge at its pin
     - data may change from 1.4 ns to 3.6 ns after the edge
   * - ``up_data``, ``up_valid``, ``up_last``
     - ``up_fclk``, rising edge at its pin
     - as for downstream
   * - ``host_in_data``, ``host_in_valid``, ``host_out_ready``
     - ``core_clk`` at the host's registers
     - input delay 0 to 3.6 ns
   * - ``host_in_ready``, ``host_out_data``, ``host_out_valid``
     - ``core_clk`` at the host's registers
     - output delay 0 to 3.6 ns
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk`` at the tester's registers
     - 0 to 10 ns in and out
   * - every input, every output
     -
     - driven by ``sg13g2_buf_4``, loaded with 10 fF

``host_out_ready`` is the load enable of the output registers, unregistered,
so its 3.6 ns of input delay is the host's own ready path plus the wire.

Capture-port data sheet
-----------------------

Each capture port is timed against its forwarded clock at the block's pin. The
capture registers sit behind one input buffer each and share a subtree of their
own next to the clock mux. The figures are from the release 1.7 layout (run
92) with its own extracted parasitics, the fill counted as grounded metal, at
the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, with 5% OCV and
the port budget above. ``make check-ports`` gives the flat figures, and
``make check-views`` the integrator's own slack from the views.

.. list-table::
   :header-rows: 1

   * - figure
     - dn, slow
     - up, slow
     - dn, fast
     - up, fast
     - budget
   * - capture registers
     - 66
     - 66
     - 66
     - 66
     -
   * - clock insertion delay to them
     - 0.870 ns
     - 0.860 ns
     - 0.353 ns
     - 0.354 ns
     - 1.0 ns
   * - skew among them
     - 0.029 ns
     - 0.018 ns
     - 0.009 ns
     - 0.008 ns
     - 0.3 ns
   * - worst setup slack, flat
     - 3.420 ns
     - 4.181 ns
     - 3.855 ns
     - 4.181 ns
     - positive
   * - worst hold slack, flat
     - 1.606 ns
     - 0.828 ns
     - 1.463 ns
     - 1.138 ns
     - positive
   * - worst setup slack, from the views
     - 3.415 ns
     - 4.178 ns
     - 3.852 ns
     - 4.180 ns
     - positive
   * - worst hold slack, from the views
     - 1.608 ns
     - 0.828 ns
     - 1.464 ns
     - 1.138 ns
     - positive

Because the inputs are timed against the clock pin, the insertion delay inside
the block already counts in these slacks. The upstream port's hold slack of
0.828 ns at the slow corner is the least room of either port: data that
changes earlier than 1.4 ns after the edge at the pin takes from it. Keep your
own skew between each forwarded clock and its data at the block's pins within
the 1.4 to 3.6 ns window.
