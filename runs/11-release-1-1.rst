Release 1.1
===========

Release 1.1 keeps the RTL, constraints, outline and pins of release 1.0 and
changes the layout flow (:doc:`09-outline`, :doc:`10-update-loop`). It was
recorded and judged as release 1.0 was, in two runs from clean checkouts.

Recorded sign-off
-----------------

Run 30 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit b6a9e63. It rebuilt the level from RTL to GDS in 22 minutes, with a
final DEF byte-identical to that of run 29, and sign-off passed:

.. code-block:: text

   figures: ... cell_area_um2=1.8169e+06 ... power_mw=126.92 period_ns=8 setup_slack_ns=0.89348 hold_slack_ns=0.056048
   SIGNOFF PASS ste: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check and simulation passed on the same layout (``checks: all
passed``, ``check-outline: PASS``, latency, update, unknown-state and scan
shift benches on the RTL and netlists) except ``make check-views``:

.. code-block:: text

   MISS: supply pin VDD strap at 4608.00 1.46 4612.00 1026.28 um is no 4 um strap over the whole height
   check-views: FAIL, 231 misses

The check still held the TopMetal1 supply straps to the whole height of the
die, which release 1.0's straps spanned. With the core inset they end inside
the outline, 1.46 um above the south edge and at most 2.10 um below the north
edge. Commit 6471547 bounds them to the rows of the core, and the check then
passed on run 30's views, with the capture ports within 2 ps of the flat
figures and the 48 ns reset pulse width read back from both corners. Its four
spoiled-view cases still fail as they must (``check-views-bad: PASS``).

Release run
-----------

Run 31 was ``make release`` from a clean checkout of commit 903ce1e, which
carries run 30's figures, in a folder beside the locked limits so that sign-off
compared them. It rebuilt a final DEF byte-identical to run 30's and passed
with the release bars, the lock and the record compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ste: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: all passed
   check-views: PASS
   sims: done
   signoff: sign-off and the project's checks passed

Every own check passed (floorplan, regions, ports and clocks at both corners,
TopMetal2, outline), and so did ``check-views`` and every simulation (latency
on the RTL and both netlists, the update bench, unknown states after reset on
three netlists, scan shift of all 16 chains on two).

Kit's extra DRC rules
---------------------

A release of this size leaves the kit's extra rules out of sign-off. Since the
edges changed, they were run once more with the kit's own deck
(``run_drc.py --no_density``, every rule set) on the GDS of run 29, whose
final DEF runs 30 and 31 rebuilt byte for byte (the GDS files differ only in
their time stamps). The run shared the machine with runs 30 and 31:

.. code-block:: text

   KLayout DRC run for tables 'main' completed in 2169.77 seconds
   Number of DRC errors for maximum rule set: 0
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Total DRC Run time: 7888.52 seconds (including execution, analysis, and reporting)

Density was not checked, since the block has no fill. The checks between this
block and a real neighbour at its edges were not run.

Continuous integration
----------------------

``make ci`` from a fresh clone of commit 903ce1e, through ``.ci/run`` with an
empty home, ran its eight steps (function with coverage and mutants, the flow
through the repair stage, the early sign-off, equivalence of the final
netlist, the floorplan check, the outline check on its bad case, and the
update bench with its bad case) and ended in 691 s:

.. code-block:: text

   check-outline-bad: PASS
   ci: 8 passed, 0 failed
