offset_mixed in both simulators
===============================

The testbench run ``offset_mixed`` holds ``dn_fclk`` at 7.9976 ns and sweeps
``up_fclk`` from 8.0 to 8.04 ns and back in 4 ps steps, one step per host
command, with both ports at line rate. Since release 1.3 it has passed in the
simulator and in Verilator, but from seed 1 the two logs parted after the
progress line at 104963 ns:

.. code-block:: text

   simulator:  [149395.377 ns] offset: 7072 and 7052 records sent, 14070 committed
               [225659.377 ns] host link: 1697 commands taken, 1622 responses checked
   Verilator:  [157403.377 ns] offset: 7473 and 7451 records sent, 14871 committed
               [223619.377 ns] host link: 1693 commands taken, 1618 responses checked

The cause lay in the testbench, which was fixed. No RTL changed.

The first difference
--------------------

The bench now takes ``+trace``, which prints every draw of each generator and
every change at the block's pins, each with its time (about 650,000 lines for
``offset_mixed``). The two traces of seed 1 were compared one time step at a
time by a short script kept outside the project, the pins by their value at
the end of the step and the draws in order. They are equal up to
22321.281 ns, where ``dn_fclk`` and ``up_fclk`` rise at the same picosecond
for the first time. Each port's process drew its pin delay from the one
generator on its own clock's edge, and the two simulators resumed the two
processes in opposite orders:

.. list-table::
   :header-rows: 1

   * - time
     - the simulator, four states
     - Verilator
   * - 22321.281 ns, both clocks rise, draws 33738 and 33739
     - upstream first: up 1.952 ns, dn 2.343 ns
     - downstream first: dn 1.952 ns, up 2.343 ns
   * - 22323.233 ns
     - ``up_data`` 65932566a0e27055, ``up_last`` 1
     - ``dn_data`` 3f12a280a0e27055, ``dn_last`` 1
   * - 22323.624 ns
     - ``dn_data`` 3f12a280a0e27055, ``dn_last`` 1
     - ``up_data`` 65932566a0e27055, ``up_last`` 1
   * - 116033.847 ns, both clocks rise, draws 191107 to 191120
     - the upstream record from draws 191107 to 191118, then both delays
     - the downstream delay from draw 191107, then the upstream record from
       draws 191108 to 191118
   * - 116036.718 ns
     - ``up_data`` 40fa20ae5bb1763a
     - ``up_data`` 008a20004b3c013a

At 22321.281 ns neither port generated a record, so only the two delays
changed places. Both beats still reached the pins more than 4 ns before the
next edge, the block took the same data, and nothing showed in the log. At
116033.847 ns the upstream port generated a record, and Verilator drew it one
place later in the generator's sequence, so a different record went onto the
pins and every later draw moved with it. The block's outputs first differ at
117147.377 ns (``host_out_data``), 1.1 us after its inputs, so nothing points
to the RTL.

Fix
---

The rises of both forwarded clocks are taken by one process, downstream
first. A rise only schedules a nonblocking update, which that process waits
for, so it runs after every process that the edges woke, the main run's
included, in either simulator. It takes the beat, fills the slots and draws
the pin delay and an idle beat's filler, and each port's own process drives
the pins once its delay has passed. The host driver, which draws in every core
cycle, has a generator of its own, seeded by the main generator's first 64
bits.
The sweep writes the new upstream period with a nonblocking assignment, so
that a clock half starting at the same core edge takes the old period in both
simulators. That race was not seen in the traces, but it is of the same kind.
Every draw still stands in a statement of its own, and ``make check-draws``
passes, now with two generators.

Every run of the bench now ends with a port digest, which folds each change
that the bench drives onto the pins, each forwarded-clock rise and each sample
of the host outputs, with its time in picoseconds. For the release 1.4 bench
the digest was added to a copy of it. All twelve runs of ``design.json`` were
made from their seeds in four states and in Verilator. The Verilator builds
were made at ``-O0`` to save time, and sign-off's ``-Os`` build gave the same
``offset_mixed`` log.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 bench, simulator / Verilator
     - fixed bench, both
   * - ``offset_mixed`` port digest
     - e4d1b28e3018e95e / 7f2feada49ac076a
     - 3ba0d4c6b2dc7ef3
   * - ``offset_mixed`` host commands taken
     - 1697 / 1693
     - 1694
   * - ``offset_mixed`` records with a latency
     - 3787 / 3804
     - 3877
   * - ``offset_mixed`` core cycles
     - 28206 / 27951
     - 28159
   * - the other eleven runs
     - equal port digests, all pass
     - equal port digests, all pass

The new streams change the workload as well. From seed 1 it prints
configuration digest b4748bcd0e03e39c and counter digest c6d36a72d2df7fd9,
with 512, 504 and 198 bins in use, and in Verilator its traffic runs from 7998
to 104022 ns over 17864 core cycles, against 8005 to 104029 ns and 17865
cycles before. ``runs/signoff.csv`` still holds the old bench figures and the
power of the old window. They change at the next recorded sign-off.

Verilator 5.046 takes ``$realtime`` in whole nanoseconds where it is
multiplied (``$realtime * 1000.0`` gives 9000.0 at 9.595 ns). The first
version of the port digest differed between the simulators for that reason
alone, so the bench copies the time into a real before it scales it. No other line of the bench
multiplies ``$realtime``.

The check
---------

``make check-workload-same`` runs ``offset_mixed`` from seed 1 on the RTL in
four states, in Verilator as sign-off builds it and in the two-state build
from zeros, beside the 15 workload runs. The runs of each test must agree in
configuration digest, counter digest, profile counts and port digest. With
``THREADS=2`` it took 10 min 40 s, 7 min of it for the Verilator build, and
the three new runs took 1 to 2 s each:

.. code-block:: text

   check-workload-same: rtl-four-state agrees, b4748bcd0e03e39c, c6d36a72d2df7fd9, 12000 in 512 bins, 12000 in 504 bins, 12000 in 198 bins, fb95500ca08c3ee3
   check-workload-same: offset-rtl-four-state agrees, a679ccfeaa3d22e5, f190d0c6690091e1, 16000 in 33 bins, 16000 in 17 bins, 16000 in 33 bins, 3ba0d4c6b2dc7ef3
   check-workload-same: offset-rtl-verilator agrees, a679ccfeaa3d22e5, f190d0c6690091e1, 16000 in 33 bins, 16000 in 17 bins, 16000 in 33 bins, 3ba0d4c6b2dc7ef3
   check-workload-same: passed, 18 runs agree, report build/ste/reports/workload_same.md

``make check-workload-same-bad`` now runs the check three times. The third
run takes a copy of the bench changed by
``tests/cases/offset_delay_per_port.sed``, in which each port draws its pin
delay again in a process that its own clock edge wakes, and runs
``offset_mixed`` in four states and in Verilator. The two differ in the port
digest alone, because the swapped delays still carry the same records:

.. code-block:: text

   check-workload-same: offset-rtl-verilator: differs in port digest, c9f80fdd329b50f2 against fd755bfc7095e0a6
   check-workload-same: FAILED in 1 of 2 runs: offset-rtl-verilator, report build/sims/same-bad-order/workload_same.md

The first two runs, the final netlist on bench seed 2 and a bench that draws
twice in one call, still fail on the run that they must name, and now differ
in the port digest as well. The whole target took 29 min 22 s with
``THREADS=2``, three Verilator builds of about 7 min each included.

Seeds 2 to 5 of ``offset_mixed`` also gave equal port digests in both
simulators. ``make check-probes``, ``check-reset-short``,
``check-workload-bad``, ``check-draws-bad``, ``check-probes-bad``,
``check-reset-short-bad`` and ``check-revision-bad`` passed on the fixed bench
in 22 s. The netlists were those of the flow's build at the time, not a
release's.

Open
----

Sign-off's bench, coverage and mutant checks were not run on the changed
bench, so its line and branch coverage and its mutant scores are not known
with the new streams. The other eleven runs were made on the RTL only. The
port digest is compared across simulators for the workload and
``offset_mixed`` from seed 1 alone, so a same-time race that shows only in
another run or seed would pass. The main run still writes a few settings
that other processes read at their own edges (``fclk_running`` in the port
reset runs, ``ready_mode`` in the readback). None of these differed between
the simulators in the twelve runs.
