Sign-off of the closed layout
=============================

Run 6 judged the layout of commit 6abee6f, which carried every fix of the
first sign-off run: pins clear of the supply via stacks, port fences, port
trees built by location, hold repaired in both modes, and a buffer first on
every port. Every check passed but one:

.. code-block:: text

   ERROR mutants  error run: with no mutant on, run test=workload of ste_tb does not pass on the RTL
                  as Yosys reads it: BENCH FAIL 2498 errors, after: [7972.895 ns] ERROR response
                  header 8300000000000000, expected 8300000000000167

The mutant run reads the RTL with another front end than the testbench run.
Two stores were written through a variable part-select on the left of a
nonblocking assignment (the FIFO arrival stamps and the response header
fields), and that front end lost the header fields. Each entry is now a
register of its own with a decoded enable (commit 107cdca), which reads alike
in every tool and synthesizes to the same logic. The clock gate wrapper is
kept out of the mutant draw, because its kit cell is a latch whose gated clock
must not be read as plain logic.

Rebuilt from that RTL, the route stage left one antenna violation on
``host_out_ready``, whose port net was kept from every repair so that the port
meets its buffer first. The port nets are now opened to the antenna repair
alone (commit 5f699a9), and the final layout has none.

Run 7 is the whole sign-off of that layout (commit aa7ccc2), recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 7
   * - setup WNS, func, slow
     - +0.150 ns
     - +0.258 ns
   * - hold WNS, func, fast
     - +0.026 ns
     - +0.070 ns
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - static drop
     - 0.045%
     - 0.048%
   * - power on the workload
     - 124.0 mW
     - 124.5 mW
   * - line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - mutants
     - not run (error above)
     - 96.7% of 30, 95.0% of 20 in control logic

The closing lines of run 7:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 236 s
   PASS  clocks       16 of 16 items passed, 428 s
   PASS  mutants      3 of 3 items passed, 521 s
         note: survivor 4 (all): rtl/ste_rule_half.v:63: bit 28 of 'ones & ~vector' stuck at 0
         note: survivor 100 (control): rtl/ste_merge.v:155: u_merge.hold stuck at 0 in '!hold'
   PASS  lvs          11 of 11 items passed, 935 s
   PASS  drc          3 of 3 items passed, 1036 s
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Survivor 4 now has a test. The host run gives every rule the same single-bit
rule for each bit and polarity, and it fails on a copy of the RTL with that
compare bit stuck. Survivor 100 has none. The merge's own ``!hold`` term only
repeats what the held FIFO write sides and the low ``host_in_ready`` already
guarantee during the clearing walk, so no input sequence brings a record or a
command to the merge while it is set.

Run 8 is ``make signoff`` in a clean checkout of commit 0e39f38, which carries
the bit-sweep test and the empty pending list. The flow rebuilt a final DEF
identical to run 7's, and the run ended with these lines:

.. code-block:: text

   SIGNOFF PASS ste: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   sims: done
   signoff: sign-off and the project's checks passed

The lock item was not applicable there only because that checkout had no
locked limits beside it. In that run's mutant check survivor 4 was caught and
survivor 100 remained.
