Port reset at a core edge, and the clock tree it moved
=====================================================

Review case S10 found that a port reset cleared the FIFO read side and the
merge queue asynchronously while the merge register, on the core reset,
loaded from them. Commit 09faa52 takes the port reset to the core side through
``ste_port_reset_sync``, which asserts and releases it at a core edge, acts
through the D inputs of the read side's control registers, leaves the FIFO
words without a reset and crosses the write pointer and port counts through
three flops. The plan's port reset window gives the cycles, and review cases
S11 to S17 came from a review of the change before it was built.

Tests
-----

The ``reset_ports`` run now drops the pin every 0.25 ns across two core cycles
with both ports at full rate, stops the forwarded clock 0 to 7 cycles before
the fall, and counts the falls that find records in the output register, the
transport register and the merge queue at once (35 of 203). A bench of probes
bound into the merge, the FIFOs and the command unit (``tb/ste_probes.sv``, an
extra bench of sign-off) checks that the read side changes only at core edges
and that the merge register holds only whole records, each the oldest not yet
merged of its port. On the RTL before the change the probes failed:

.. code-block:: text

   [231056.777 ns] ERROR read side: ste_tb.dut.u_merge.u_queue_edges changed 1.935 ns after a core edge, not at one
   [231056.777 ns] ERROR read side: ste_tb.dut.u_dn_fifo.u_read_edges changed 1.935 ns after a core edge, not at one

with 338 such changes in ``reset_ports`` and 2 in ``tracker``. On the new RTL
every run passes with none, at most 9 records are lost at one reset and none
is damaged or counted twice. Record latency on the RTL rose by the extra
synchronizer stage to 15.84 to 16.81 core cycles (``make check-latency``).

Layout
------

Run 9 rebuilt the layout with the new RTL in the frozen outline (58.52%
starting utilization). Sign-off timing passed, at +0.217 ns setup and
+0.055 ns hold, but the project's clock check did not:

.. code-block:: text

   | latest register arrival ns | 3.192 at u_classifier.u_lower.g_rule[7].ones[60]$_DFF_PP0_/CLK | - |
   MISS: func at slow: core_clk insertion delay 3.192 ns, target 3.0 ns

The rule registers behind each rule's clock gate had spread over 1.3 to
1.9 mm of the south band, and the tree builder drove that span from the
gate's weak output, 1.5 ns behind the gate. Every other tap was then padded
up to the center taps. The widest group of all was the downstream FIFO's
output register, placed up to 3.1 mm from its storage next to the merge,
which also made the read multiplexer's path the worst setup path.

Commit 6047ed0 builds every gated group wider than 400 um as a tree by
location behind a strong buffer at its gate, and puts a core register whose
data comes from a gate of a port domain (the FIFO output register) into that
port's fence. Run 10 on that layout passed every timing check at +0.692 ns
setup, but failed two items:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_up_clock_mux.u_cell/S 2.739 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 160.44 ps (at most 150), u_classifier.u_lower.g_rule[14].zeros[39]$_DFF_PP0_/CLK; 4 of 19655 pins over

Repair had hung both far clock mux selects on one buffer with 3 mm of wire,
and the leaf buffers of the new trees were too weak for eight registers far
apart. Commit bcaaaa2 drives each port mux select through a chain of buffers
and gives those trees strong leaves. Run 11 checked clocks, electrical and
slack on that layout and passed them. Run 12 is the release run of the same
commit from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 7 (before S10)
     - run 9
     - run 10
     - run 11
   * - setup slack at slow ns
     - +0.258
     - +0.217
     - +0.692
     - +0.508
   * - hold slack at fast ns
     - +0.070
     - +0.055
     - +0.044
     - +0.070
   * - core_clk insertion at slow ns (limit 3.0)
     - 2.746
     - 3.192
     - 2.581
     - 2.557
   * - core_clk skew at slow ns (limit 0.6)
     - 0.488
     - 0.529
     - 0.397
     - 0.351
   * - cell area mm2
     - 1.748
     - 1.764
     - 1.718
     -

Insertion and skew come from ``make check-clocks`` on the flow's own
parasitics, and slack from sign-off. Run 11 ran only the three checks named.
