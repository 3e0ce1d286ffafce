CI time and the workload bench builds
=====================================

``make ci`` from a fresh clone of 39c2cbd took 2068 s (run 79), against its
aim of 30 minutes. Its longest chain was the flow (``ci-flow``, 294 s)
followed by ``check-workload-same-bad`` (1769 s, group ``workload-bad``). ``check-workload-same`` took 677 s beside it, and the
function sign-off (``ci-function``) 1291 s from the start.

Where the time went
-------------------

The two workload steps were timed alone, one after the other, at the thread
counts that CI gives their groups (``THREADS=3 SIM_THREADS=2``), on the flow's
netlists of commit 9d1aadc in ``/var/cache/fakfak-ste/ci``. Other jobs ran on
the machine at the same time, so a run on the final netlist took 57 to 81 s
where run 79 saw 54 to 71 s.

.. list-table::
   :header-rows: 1

   * - part
     - ``check-workload-same``
     - ``check-workload-same-bad``
   * - the simulator's two-state builds of the RTL and both netlists
     - 8 s
     - 8 s, and 1 s for the RTL with the draws edit
   * - Verilator build of the RTL and the bench
     - 582 s
     - 587 s, 581 s with the draws edit and 607 s with the order edit
   * - workload and ``offset_mixed`` runs, two at a time
     - 206 s for 18 runs
     - about 225 s for 18 runs, 3 s for 3 and 2 s for 2
   * - comparison of the logs
     - under 1 s
     - under 1 s each
   * - step
     - 796 s
     - 2012 s

Three Verilator builds (``SIM_VERILATOR_BUILD``) took 1775 s of the bad case,
and the first of them repeated, input for input, the build of
``check-workload-same``. Verilating takes about 5 s. With three compile jobs
every other C++ file was compiled about half a minute into the build, and the
testbench's own code, ``Vste_tb_ste_tb__0.cpp`` (5.5 MB), kept one compiler
process busy until 575 s. With one job that file took 510 s and all the others
54 s, so the jobs that ``THREADS`` gives hardly shorten a build:

.. code-block:: text

   - Verilator: Walltime 581.753 s (elab=0.317, cvt=5.878, bld=575.018); cpu 7.041 s on 3 threads
   - Verilator: Walltime 569.914 s (elab=0.307, cvt=5.011, bld=564.045); cpu 5.860 s on 1 threads

None of these builds reads a netlist, yet each waited for the flow. The runs
and the simulator's builds need the synthesized and final netlists, which only the
flow makes.

The other long steps need the flow's layout and keep off the chain. The fill
group (``gds`` 39 s, ``check-density`` 162 s, ``check-density-bad`` 397 s)
ended 598 s after the flow in run 79, and the layout group (``early`` 185 s)
about 230 s after it. The function sign-off ran sign-off's bench, coverage and
mutant checks with 10 cores in 1291 s, using 4092 s of processor time, and
was left as it is.

What moved
----------

Each Verilator build of the bench is now kept in ``build/sims/benches``, one
for the bench as written (``ste_tb``) and one for each bench edit of the bad
case (``workload_draws_in_one_call``, ``offset_delay_per_port``). A build is
redone only when a hash of the RTL, the model, the bench, the edit,
``tools/sim.mk`` and the Verilator version changes. ``check-workload-same``
and each case of its bad case take their Verilator program from there, and
build it first where it is missing or stale, so you can still run either
check alone. ``make same-benches`` makes all three builds side by side, one
compile job each.

In ``make ci``, ``same-benches`` is a step of its own (group ``benches``) that
starts with the flow. The ``workload`` and ``workload-bad`` groups now start
once both the flow and ``same-benches`` have passed. A failed build marks
both workload steps as failed and not run. Every step of run 79 is still in
the list, with the same runs, cases and expected misses, and the bad cases
failed with the same digests as before the change, for example:

.. code-block:: text

   check-workload-same: final-seed2: differs in port digest, c10a61e9cd8c1a4c against 0aa7ca011e1fcae3
   check-workload-same: rtl-verilator: differs in port digest, 72a7803998e6fe30 against 0aa7ca011e1fcae3
   check-workload-same: offset-rtl-verilator: differs in port digest, 29fb68dd3338d2f2 against 4b0543c48c6a2ea6

Step times
----------

Each step was timed alone at ``THREADS=3 SIM_THREADS=2`` on the same build,
before and after the change. After it, the two checks ran with the builds of
``same-benches`` in place, as they do in CI. The last row builds the bench as
before, and its Verilator build took 488 s against 582 s, which shows how much
the load of the machine moved these figures.

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - ``same-benches`` (3 builds)
     - (not a step)
     - 575 s
   * - ``check-workload-same``
     - 796 s
     - 213 s
   * - ``check-workload-same-bad``
     - 2012 s
     - 197 s
   * - ``check-workload-same`` without a kept build
     - 796 s
     - 683 s

With run 79's times for the other steps, the workload groups should end at
about 575 + 213 = 788 s and the fill group at about 294 + 598 = 892 s, so the
function sign-off (1291 s) becomes the longest chain and ``make ci`` should
take about 1300 s, or 22 minutes. While the flow runs, the builds take 3 more
cores beside the function sign-off and the flow, on 15 cores. The whole
``make ci`` was not run for this record.

Run 90, ``make ci`` from a fresh clone of release 1.7's abd2d07, then took
1042 s with 31 steps: the bench builds 467 s, the workload groups ended 636 s
after the start, and the function sign-off (1038 s) set the chain
(``31-release-1-7.rst``).
