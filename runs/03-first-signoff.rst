First whole sign-off
====================

The first routed layout (flow at commit 1430585, kept as a copy) went through
the whole sign-off run except coverage and mutants. Lock, design, size, bench,
structure, crossings, equivalence with the synthesized netlist and with the
RTL, gate-level simulation, placement, macros, grid, antenna, power, IR drop,
corners, parasitics, sdc, constrained and exceptions all passed. These failed:

.. code-block:: text

   OPEN  routing   fail shorts: 40 shorts: VSS to dn_data[32] on Metal2 at 228.077 0.072 um, ...
   OPEN  lvs       fail shorts: 1 shorts: VSS [ANTENNA_1/VSS (1588.56, 1.89)] with host_in_data[34] ...
   OPEN  drc       fail rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (228.08, 0.07)
   OPEN  electrical fail port_buffers: 29 ports meet logic with no buffer or pad between: host_in_data[10], ...
   OPEN  slack     fail hold/shift/slow_1p08V_125C: -0.76668 ns, u_dn_fifo.read_pointer[3] to
                   u_dn_fifo.u_read_pointer_sync.stage1[3]/D; 5 of 39887 endpoints miss
   OPEN  clocks    fail port_skew/func/slow_1p08V_125C/dn_fclk: 0.52775 ns (at most 0.5),
                   u_dn_capture.beat_data[3]/CLK at 2.256, mean 2.784

Diagnosis and fixes
-------------------

The routing shorts, the DRC markers and probably the LVS short have one
cause. Port pins on Metal2 and Metal4 at the die edge overlapped the VSS via
stacks under the TopMetal1 straps. The power-grid stage now moves each pin
that lies near a supply shape on its layer to the nearest free track along its
edge (50 pins, by up to 16 um).

The shift hold misses came from the flow reading the shift constraints before
its shift scenes had parasitics, so the tester's port delays counted from the
scan_clk pin instead of from the mean register arrival, about 3.1 ns earlier.
The flow saw 350 false misses and did not repair the few real ones at the
crossing receivers. The route and repair stages now read the shift
constraints as sign-off does and repair hold in both modes, and the two false
paths that the shift constraints held inside scan_clk were removed.

The port-skew misses came from spread-out port logic. The downstream capture
unit spanned 2.9 mm and its FIFO storage 3.9 mm, so the whole dn_fclk tree
averaged 2.78 ns at the slow corner while the capture registers sat at
2.26 ns. Each port's forwarded-clock logic is now fenced into its corner of the
south band, the clock muxes stand at their pins, and the port trees are built
by location.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - this run
     - after the fixes, flow figures
   * - router violations
     - 40
     - 0
   * - shift hold WNS
     - -0.767 ns
     - +0.148 ns
   * - dn capture insertion
     - 2.26 ns
     - 0.78 ns
   * - dn capture distance from the port mean
     - 0.528 ns
     - 0.360 ns
   * - core_clk insertion
     - 3.27 ns
     - 2.68 ns
   * - func setup WNS
     - +0.950 ns
     - +0.576 ns

Figures of this run: 42,884 synthesized cells, 72,266 placed cells,
1.785 mm2 of cell area, power 126.1 mW on the workload, static drop 0.07% of
the supply with the block fed at its TopMetal1 pins. The port-buffer miss is
still open.
