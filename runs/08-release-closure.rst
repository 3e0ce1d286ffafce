Closing the release layout
==========================

Run 12 was the first attempt at the release: ``make signoff`` from a clean
checkout of commit adcc96d with ``--release --record``. Sign-off refused the
pair of options at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the record is now written in a run of its own (run 18) and the release
judged in another (run 19). The project's own checks ran on and failed three
times on that layout:

.. code-block:: text

   | center | 2190.1 332.3 2972.2 1028.2 | 544267 | 544267 | 353885 | 65.0% | over |
   xprop: control output unknown at 48.000 ns: host_in_ready 0, host_out_valid 0, scan_out xx00000000000000
   MISS: shift at slow: scan_out[9] hold slack -0.035 ns at the chip

Fencing the FIFO output registers had pushed 2,500 um2 more into the center
region. The two forwarded-clock chains ended on FIFO words, which have no
reset since S10, so their scan outputs were unknown after reset. And the
integrator's timing from the views, with the tester's registers on a tree
balanced to the block's latest insertion, saw ``scan_out[9]`` miss hold.
Commit c278b97 caps the center region at 62% with a soft blockage, keeps a
register without a reset off a chain's end, and holds each scan output 1.0 ns
behind its chain's last clock pin. Run 13 checked that layout (clocks,
electrical, slack and constraints passed at +0.794 ns setup and +0.073 ns
hold), but ``make check-views`` found three host outputs short of hold in
shift at the chip, by up to 0.202 ns, for the same reason as ``scan_out``.

The flow's constraints then held the host outputs 1.2 ns behind their
registers (run 14). Sign-off's slack passed at +0.214 ns, but two rule
registers saw 161.9 ps of clock slew at typical against 150, behind leaves of
the new location trees that spanned far. With each leaf limited to 150 um of
half perimeter (run 15) every sign-off item of the run passed at +0.105 ns,
but the hold delay on the host outputs cost them setup in the flow's own
estimate, -0.178 ns on ``host_out_data[45]`` after the repair stage, which
``make ci`` judges. Allowing the repair more area per step (run 16, repair
stage only) changed nothing:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   ... 1 % of the period is worth 16.8 % of area. set_opt_config -area_per_period is 20 already; more seldom pays.

Commit 0aa946c holds the host outputs 0.8 ns instead, with the leaf limit.
Run 17 on that layout passed sign-off's clocks, electrical, slack and
constraint checks, the flow's own estimate, and every own check that had
failed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
     - run 14
     - run 15
     - run 17
   * - setup at slow, sign-off ns
     -
     - +0.794
     - +0.214
     - +0.105
     - +0.387
   * - setup at slow, flow estimate ns
     - +0.327
     - +0.613
     - +0.009
     - -0.178
     - +0.210
   * - hold at fast, sign-off ns
     -
     - +0.073
     - +0.073
     - +0.064
     - +0.085
   * - center region at placement (limit 65%)
     - 65.0%
     - 62.7%
     -
     -
     - 62.8%
   * - worst chip hold from the views, shift ns
     - -0.035
     - -0.202
     -
     -
     - positive
   * - clock-pin slew at typical ps (limit 150)
     - within
     - within
     - 161.9
     - within
     - within

The layouts of runs 14 to 16 were never committed. Runs 13 to 17 ran only the
sign-off checks named.

Run 18 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 0aa946c. It rebuilt a final DEF byte-identical to run 17's and gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 457 s
   PASS  drc          3 of 3 items passed, 958 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ste: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   checks: all passed
   check-views: PASS
   check-latency: final passed, report build/ste/reports/latency_final.rpt

The lock check had no locked copy beside that checkout to compare with, so it
was not applicable there. The release run is made from a checkout that has
one.

Run 19 is ``make release`` from a clean checkout of commit 6be1b63, which
added the documents and ``runs/signoff.csv`` of run 18. It applied the
release bars, compared the lock and the record, rebuilt the same final DEF
byte for byte, and passed every own check and simulation:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ste: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: all passed
   check-views: PASS
   signoff: sign-off and the project's checks passed

``make ci`` from a fresh clone of the same commit, through ``.ci/run`` with an
empty home, ended ``ci: 7 passed, 0 failed`` in 12 minutes 18 seconds.

The kit's extra DRC rules, which a release of this size leaves out of
sign-off, were run once on the release layout with the kit's own deck
(``run_drc.py --no_density`` on the GDS that sign-off checked in run 18):

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   Total DRC Run time: 4233.26 seconds

The same run on run 9's layout took 4490 s and found none either. Density was
not checked, since the block has no fill.
