Clock balance and hold cells of release 1.7
===========================================

Release 1.6 built each wide gated group's tree by location with a span limit
on the leaves alone, and its level 1 reached up to 2,556 um (run 80,
``26-clock-levels-1-6.rst``). Run 81 (``27-hold-cells-1-6.rst``) found that
61% of the hold cell area served scan hops between different gates or taps,
and that most hold cells stood on paths that kept their margin without them.
Run 83 rebuilt the wide gated trees and the hold repair on the release 1.7
netlist (revision 0x04), one change at a time, each judged on the flow's
final layout with the router's extraction and the fill grounded
(``7_final_slow.spef``), by ``make check-clocks``, ``make clock-levels``,
``make cell-classes`` and ``make hold-classes``. Each flow run from the clock
tree stage took 4 to 7 minutes at eight threads.

Clock trees
-----------

The tree stage's own estimate (``cts_clocks.rpt``, placement parasitics) was
read first, and the final layout for the runs that passed it.

.. list-table::
   :header-rows: 1

   * - wide gated trees
     - estimate: insertion, skew ns
     - final: insertion, skew ns
     - result
   * - release 1.6: leaves within 150 um, level 1 unbounded, one drive buffer
     - 2.625, 0.495
     - 2.797, 0.515
     - base
   * - leaves and groups halved, each buffer midway between two halves
     - not finished
     - -
     - 80 of 95 groups needed 128 leaves of one or two pins each, so the run
       was stopped
   * - leaves by location, groups within 400 um, halved above them
     - 3.051, 0.456
     - -
     - six levels against three, each some 0.17 ns at slow
   * - leaves and level 1 within 150 and 600 um, at the middle of their box
     - 2.648, 0.366
     - -
     - kept
   * - and a level 2 within 1200 um, with a drive buffer for each top
     - 2.954, 0.562
     - -
     - the gate drove up to eight ``sg13g2_buf_16`` inputs
   * - the same with one drive buffer
     - 2.585, 0.421
     - -
     - 88 groups took a level 2 and came some 0.2 ns late
   * - and early tops and leaves padded towards the group's mean
     - 2.578, 0.328
     - 2.807, 0.424
     - the FIFO and host taps rose 0.05 to 0.12 ns over release 1.6
   * - and the last level widened until it is the last
     - 2.499, 0.333
     - 2.627, 0.375
     - kept, the host output tap 0.13 ns below the rest
   * - and a third round of tap balancing
     - 2.499, 0.334
     - 2.629, 0.312
     - kept
   * - level 1 at the centroid of its leaves in place of the box middle
     - -
     - 2.764, 0.412
     - taken back

The placement estimate reads the long wires of the wide trees short, so the
final layout came out 0.10 to 0.23 ns later than the estimate, and later for
the wide trees than for the compact taps. The third round of tap balancing
takes up part of that.

Hold cells
----------

Run 81 showed hold repair's second round and the repair stage inserting far
more cells than ends. The logs of the flow run with the new trees gave:

.. code-block:: text

   6_route: [INFO RSZ-0046] Found 10 endpoints with hold violations.
   6_route: [INFO RSZ-0032] Inserted 1368 hold buffers.
   6_eco:   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   6_eco:   [INFO RSZ-0032] Inserted 920 hold buffers.

Before the repair stage's hold repair, the hop from
``g_rule[10].zeros[42]`` to ``g_rule[25].zeros[22]`` had +0.056 ns at the
fast corner with the repair stage's parasitics, above its 0.03 ns margin, yet
the repair put ``hold30366`` on it. The second round and the repair stage's
hold repair were replaced by a delay cell at each end's own pin, sized by the
end's deficit, and an output port is delayed at the input of its buffer.

.. list-table::
   :header-rows: 1

   * - hold repair
     - hold cells um2
     - flow's hold at fast ns
   * - release 1.7 trees, two repair rounds at 0.05 and 0.05 ns, repair stage
       at 0.03 ns
     - 78,300
     - +0.069
   * - second round at the pins, repair stage at the pins at 0.03 ns
     - not kept
     - -0.027 at two scan outputs, +0.021 elsewhere in shift
   * - repair stage at the pins at its 0.07 ns margin
     - 55,374
     - +0.064
   * - tree stage and global routes both at 0.02 ns
     - 58,498
     - +0.067
   * - tree stage at 0.05 ns, global routes at 0.02 ns
     - 54,477
     - +0.066
   * - and a spare flop freed for a far delay cell's buffer
     - 54,187
     - +0.070

Lower margins before the routes moved work to the global routes, whose repair
inserted 1,987 buffers where the tree stage had left them. The tree stage
therefore keeps 0.05 ns and the global routes 0.02 ns.

The last change came from ``make check-delay-cells``, which failed once:

.. code-block:: text

   MISS: rebuffer11378 (sg13g2_dlygate4sd1_1, setup repair) drives net11363: 1189.1 um of wire (routed),
   limit 190 um, farthest load spare_channel_09_flop0/SCD at 1180.8 um

Hold repair had sized a setup buffer on a spare flop's scan input into a
delay cell, and the kept flop barred the buffer that the step gives a far
delay cell. The step now frees a spare flop for that buffer alone.

Sign-off parasitics on an early layout
--------------------------------------

Run 84 ran sign-off's parasitics, slack, clocks, electrical and power on a
copy of the layout of ac52633 (the pin repair, before the margin cut), and
``make fill-timing`` on it, to see the two extractions' hold before the
margins were judged:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, no fill
     - fill grounded
   * - setup ns
     - +0.907
     - +0.950
   * - hold ns
     - +0.033 (shift, fast)
     - +0.088
   * - power mW
     - 126.1
     - not read

The worst hold path without the fill runs from
``u_dn_capture.malformed_count[6]`` to its synchronizer's first stage in
shift. The repair stage judges hold with the fill grounded, which reads this
path 0.055 ns better than sign-off's extraction.

Scan order
----------

Run 82 ran ``make check-scan-order`` from commit d0d38ef on release 1.6's
tree stage, with its 1,567 hold cells on scan inputs alone taken out. The
chains pass the 95 wide groups in 2,490 runs, 1,733 of them two flops long,
and ordering the runs by leaf and parent took the hops across parents inside
them from 245 to 227 and the scan wire from 471,488 to 475,246 um. The
reordered netlist traced and shifted clean in all 16 chains. The worst hold
hop of release 1.6 lies in a two-flop run, so the order does not change it.
On the release 1.7 layout no hold cell serves a hop inside one wide group,
so the flow does not call the order (Design plan, section Test).

Not run
-------

Typical-corner timing, and any tree with a bounded span on the drive buffer's
own net: the drive buffers still span up to 2,621 um, and level 1 up to
1,281 um.
