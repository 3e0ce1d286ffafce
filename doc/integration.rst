Integration notes
=================

Fakfak-STE is delivered as a hard block for the chip's south-center strip,
between the capture front end to the south and the trace buffer and host
interface to the north. You place it and time its ports from the views that
``make views`` writes into ``build/ste/views``.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``ste.gds``
     - the layout, standard cells and SRAMs merged
   * - ``ste.lef``
     - abstract with pins, obstructions and the TopMetal1 supply pins
   * - ``ste_slow.lib``, ``ste_typ.lib``, ``ste_fast.lib``
     - timing models at slow (1.08 V, 125 C), typical and fast (1.32 V,
       -40 C), each written with that corner alone
   * - ``ste.v``
     - the final netlist, with the scan chains stitched
   * - ``ste_slow.spef``, ``ste_fast.spef``
     - parasitics of the final layout at maximum and minimum RC
   * - ``ste.sdc``
     - the block's functional constraints, which give the port budgets below

Placement and power
-------------------

The block is 4612.32 by 1028.16 um. The downstream capture pins are at the
west end of the south edge and the upstream pins at its east end, following
the front end's two PHY halves. The host link, ``core_clk``, ``core_rst_n``
and the scan ports are at mid-north. Signal pins are on Metal2 and Metal4, and
the block routes signals on Metal1 to Metal5 only.

VDD and VSS are TopMetal1 straps of 4 um, running north to south at a 40 um
pitch for each net. Join them from the chip's TopMetal2 grid with TopVia2 over
their whole length. The block draws nothing on TopMetal2. Its own static drop,
fed at every strap, is 0.07% of the supply on the workload, so nearly all of
the 2% limit is left for the chip's grid above it, and the two drops add.

Clocks and resets
-----------------

``core_clk`` is the 125 MHz chip clock. ``dn_fclk`` and ``up_fclk`` come with
their ports from the front end, asynchronous to ``core_clk`` and to each other.
``scan_clk`` (25 MHz) is used only in scan shift. Tie ``scan_mode``,
``scan_en`` and ``scan_in`` low in functional operation.

Every reset is asynchronous and active low. Hold each one low for at least
48 ns. After ``core_rst_n`` rises the block clears its counters for 512 cycles,
and ``host_in_ready`` stays low until then. A port reset (``dn_rst_n``,
``up_rst_n``) clears only its port and may be asserted while the other port
and the host link run on. Assert it while its port is idle where you can: a
record that is moving into the merge in the cycle of the reset's assertion can
be lost or, rarely, counted with damaged fields.

The host link has no packet markers, so the host must restart its own packet
state whenever it asserts ``core_rst_n``. The block discards any partial
command or response at the reset, and takes the first beat after it as a
header.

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
     - ``core_clk``
     - input delay 0 to 3.6 ns
   * - ``host_in_ready``, ``host_out_data``, ``host_out_valid``
     - ``core_clk``
     - output delay 0 to 3.6 ns
   * - every input, every output
     -
     - driven by ``sg13g2_buf_4``, loaded with 10 fF

``host_out_ready`` is the load enable of the output registers, unregistered,
so its 3.6 ns of input delay is the host's own ready path plus the wire.

Capture ports as closed
-----------------------

Each capture port is timed against its forwarded clock at the block's pin. The
capture registers sit behind one input buffer each and share a subtree of their
own next to the clock mux. The figures below are from the final layout with
its extracted parasitics, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, with 5% OCV and the port budget above (data changing 1.4 to 3.6 ns
after the edge).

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
     - 0.858 ns
     - 0.837 ns
     - 0.344 ns
     - 0.340 ns
     - 1.0 ns
   * - skew among them
     - 0.042 ns
     - 0.023 ns
     - 0.013 ns
     - 0.009 ns
     - 0.3 ns
   * - worst setup slack
     - 3.393 ns
     - 3.714 ns
     - 3.832 ns
     - 3.980 ns
     - positive
   * - worst hold slack
     - 1.590 ns
     - 1.141 ns
     - 1.466 ns
     - 1.272 ns
     - positive

``make check-ports`` writes the slack of every capture register at both
corners into ``build/ste/reports/check_ports_7_final_slow.rpt`` and
``check_ports_7_final_fast.rpt``. Because the inputs are timed against the
clock pin, the insertion delay inside the block already counts in these
slacks. Keep your own skew between each forwarded clock and its data at the
block's pins within the 1.4 to 3.6 ns window.
