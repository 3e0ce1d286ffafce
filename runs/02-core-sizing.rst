Core sizing with scan flops
===========================

The first placement at 64 rules sized the core so that the cells as
synthesized filled 58% of the area left after the macros and their halos. The
floorplan then swaps every flop for its scan twin, which is larger
(``sg13g2_sdfrbp_1`` against ``sg13g2_dfrbp_1``), and with 18,477 flops that
lifted the utilization to 71.8%. Placed, the design sat at 77.4%, and every
region of the plan's area table was at 76 to 82%, against a limit of 65%.

Setup was met (core_clk +0.291 ns), so density was the only problem. The core
is now sized on the cells that the placer receives, every flop counted as its
scan twin, at 58%. At 72 rules that gives 4612.32 by 1028.16 um, close to the
plan's estimate of 4,600 by 1,020 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - ``RULES``
     - 64
     - 72
   * - core
     - 4320.96 x 960.12 um
     - 4612.32 x 1028.16 um
   * - utilization with scan flops
     - 71.8%
     - 58.0%
   * - placed utilization
     - 77.4%
     - 62.4%
   * - regions over 65%
     - 13
     - 4 channels, 65.4 to 69.1%
   * - core_clk WNS
     - +0.291 ns
     - +0.346 ns

In run 4 the four crowded channels hold about 3,700 um2 of tie cells each,
because placement gave every constant SRAM pin a tie cell of its own (3,472 in
all). Hold at the fast corner fails only on SRAM inputs (337 endpoints, worst
-0.187 ns with ideal clocks), which the early SRAM clock and the delay cells
of the clock-tree stage are meant to answer.
