Release 1.3
===========

Release 1.3 keeps the RTL, the layout and the pins of release 1.2. The
workload now counts every record in all three profiles and reads them all
back, the power is measured with every update unit busy, the views gain the
arcs of ``scan_en`` and of each reset's assertion, and the bench runs short
port-reset pulses.

Profile 2 in the workload
-------------------------

From seed 1 the release 1.2 workload wrote profile 2 as ``0x13900e4``, with
its enable bit clear, in every run that sign-off made, and as ``0x0ee00c5``,
enabled, in the simulator's own runs. The three causes that came first to mind
were tried and none held:

.. list-table::
   :header-rows: 1

   * - run, seed 1
     - profile 2 register
   * - RTL in Verilator, zeros, random starts 1 and 3, ones
     - ``0x13900e4`` (disabled)
   * - final netlist in Verilator, zeros, random starts 1 and 3, ones
     - ``0x13900e4`` (disabled)
   * - RTL in the simulator, four states
     - ``0x0ee00c5`` (enabled)

The plusargs were the same, random starts changed nothing, and the netlist
configured as the RTL did. A trace of the generator gave the same 9,737 draws
with the same states at the same times in both simulators up to the
configuration. The profile value was built by one call whose five arguments
each drew from the generator, and SystemVerilog leaves the order in which a
call's arguments are evaluated open. The two simulators took different
orders, so one seed gave two configurations. The power record of release 1.2
took the SRAM accesses from the simulator's run (unit 2 busy) and the power
from sign-off's (unit 2 idle).

Every draw in the benches now stands in a statement of its own, in the order
written, and ``make check-draws`` fails on any statement with two draws (its
bad cases show four kinds of sharing and a file it can't parse). No RTL
changed, so equivalence and the layout are untouched.

The workload
------------

The workload writes a fixed capture setting in place of a random one. Reads
from each of the bench's eight requesters hit a rule of their own, and
completions with and without data, configuration, I/O, atomics and messages
with data hit one each. Posted writes and messages without data hit no rule
and go to each profile's miss bin, as they would in a capture that looks for
non-posted traffic. Profile 0 keys on the tag, profile 1 on the length and
profile 2 on the completer ID, and all three count misses. After the traffic
the bench reads all 1,536 bins and compares every word with the model.

.. list-table:: The workload's stream, seed 1 in Verilator
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - records with a latency
     - 2,888 of 12,000 (24.1%)
     - 2,826 (23.6%)
   * - records whose bin one of the three slots ahead updated, units 0, 1, 2
     - 32.0%, 25.9%, idle
     - 26.3%, 29.7%, 30.4%
   * - bins in use, profiles 0, 1, 2
     - 27, 136, 0
     - 511, 501, 198
   * - records per core cycle
     - 1.0000
     - 1.0000
   * - bins read back and compared
     - 512 (profile 0)
     - 1,536

The traffic stretch is unchanged, 8005 to 104029 ns. ``make
check-workload-bad`` runs the workload on a copy of the RTL whose update unit
2 drops the record after its first 5000, and the run fails on bin 511 of
profile 2 alone:

.. code-block:: text

   workload: profile 2 bin 511 read back count 4244 bytes 2167424 sum 0 min 65535 max 0, the model holds count 4245 bytes 2167452 sum 0 min 65535 max 0
   workload: profile 2 counted 11999 of the 12000 records offered

One seed everywhere
-------------------

``make check-workload-same`` runs the workload from seed 1 in four states on
the RTL, in Verilator on the RTL as sign-off builds it, and in the
simulator's two-state builds of the RTL and both netlists from sign-off's
three random starts and from ones. All 15 runs print the same lines:

.. code-block:: text

   workload: configuration digest 74f8768c2e03e39c
   workload: counter digest 89094830d1b4a729
   workload: profile 0 counted 12000 records in 511 bins
   workload: profile 1 counted 12000 records in 501 bins
   workload: profile 2 counted 12000 records in 198 bins

The simulator's own builds all evaluate arguments in one order, so the
Verilator run is the one that can see the release 1.2 fault.
``make check-workload-same-bad`` shows both: with the final netlist run on
seed 2 the check names that run alone, and with a bench that draws a posted
record's requester and length in one call it names ``rtl-verilator`` alone
(counter digest ``99ea47ce82270aab`` against ``89094830d1b4a729``). The check
takes about 5 minutes, 3 of them for the Verilator build.

Power with every unit busy
--------------------------

Runs 44 and 45 are ``make power`` and ``make power-breakdown`` with the new
workload on the layout of release 1.2 (final DEF of runs 40, 42 and 43, which
the flow rebuilt byte for byte from this commit) and on that of release 1.1
(run 31's clean-checkout rebuild of 903ce1e, with its RTL for the SRAM
monitor). The window is the workload's traffic stretch as before.

.. list-table:: Sign-off groups in the window, mW
   :header-rows: 1

   * - figure
     - release 1.1, run 45
     - release 1.2 layout, run 44
     - release 1.1, run 32, old workload
     - release 1.2, run 42, old workload
   * - total
     - 214.3
     - 124.4
     - 174.3
     - 107.5
   * - sequential
     - 58.6
     - 42.5
     - 58.1
     - 42.2
   * - clock
     - 18.9
     - 18.0
     - 18.9
     - 18.0
   * - macro (SRAMs)
     - 119.6
     - 50.9
     - 80.5
     - 34.4
   * - combinational
     - 17.3
     - 13.1
     - 16.8
     - 12.9
   * - internal
     - 189.0
     - 103.1
     - 149.6
     - 86.5
   * - switching
     - 25.3
     - 21.3
     - 24.6
     - 20.9
   * - leakage
     - 0.03
     - 0.03
     - 0.03
     - 0.03
   * - static drop, % of 1.2 V
     - 0.059
     - 0.069
     - 0.058
     - 0.069

With all three units busy, release 1.2's layout takes 42.0% less than release
1.1's in the same window, against 38.3% with unit 2 idle. The third unit adds
17.0 mW to release 1.2 and 40.0 mW to release 1.1, almost all in its four
SRAMs, which release 1.1 reads and writes in every cycle. The static drop
of release 1.2's layout stays at 0.069% (0.825 mV on VSS), at the same input
buffer on the north edge near x 2408 um. Release 1.1's rises from 0.058% to
0.059% (0.711 mV on VSS), and its worst point moves to a clock buffer of
unit 2 near x 4363 um.

.. list-table:: By unit, mW (breakdown of runs 45 and 44)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2 layout
   * - update units 0, 1, 2, SRAMs of the count half (2, 3)
     - 59.4
     - 46.2
   * - update units 0, 1, 2, SRAMs of the latency half (0, 1)
     - 59.6
     - 4.0
   * - core_clk tree
     - 16.9
     - 16.0
   * - update units 0, 1, 2, registers
     - 17.4
     - 14.6
   * - command unit
     - 7.8
     - 7.6
   * - classifier, without the rule store
     - 6.4
     - 6.4
   * - FIFOs, dn and up
     - 11.2
     - 11.4
   * - latency tracker, with its SRAMs
     - 5.9
     - 6.0
   * - merge
     - 4.4
     - 4.4
   * - capture ports, dn and up
     - 3.9
     - 3.7
   * - profile keys 0, 1, 2
     - 2.3
     - 1.8
   * - rule store
     - 17.0
     - 0.3
   * - dn_fclk and up_fclk trees
     - 2.0
     - 2.0

.. list-table:: SRAM accesses per cycle in the window, release 1.2 layout (each unit within 0.04)
   :header-rows: 1

   * - SRAM
     - reads
     - writes
     - writes that change the word
     - mW, each
   * - 0, latency minimum and maximum
     - 0.220 to 0.234
     - 0.235
     - 0.037 to 0.094
     - 0.56 to 0.60
   * - 1, latency sum
     - 0.220 to 0.234
     - 0.235
     - 0.235
     - 0.58 to 0.60
   * - 2, bytes, low 32 bits
     - 0.697 to 0.736
     - 0.999
     - 0.673
     - 7.55 to 7.80
   * - 3, count and bytes, high 8 bits
     - 0.697 to 0.736
     - 0.999
     - 0.999
     - 7.53 to 7.78

Release 1.1 reads and writes all four SRAMs of each unit in 0.999 of the
window's cycles, at 9.8 to 9.9 mW each, and its tracker SRAMs as release
1.2's. The access counts of sign-off's netlist run and of the RTL run with
the SRAM monitor now agree to 0.001 in every SRAM of both layouts. No cause larger than those already
judged and not taken shows. The count half, 46.2 mW, is read and written by
every record but those that forwarding covers, and the core_clk tree, 16.0
mW, is unchanged. The tracker's valid flags (2.2 mW) and the low-byte SRAM's
writes for records without a payload remain the largest optional items.

Views
-----

Each shift model now has setup and hold checks of ``scan_en`` against
``scan_clk``, written from the layout with ``scan_en`` free. It reaches the
SCE pins of 19,523 scan flops and 116 clock gates, all on ``scan_clk`` in
that mode. Each functional model has a clear arc from each reset to every
output that it clears, written with clear and preset arcs traced.
``make check-views`` times the final database flat in each mode and corner
and holds each new arc to the flat figure within 50 ps.

.. list-table:: From the views of the release 1.2 layout, against the flat layout
   :header-rows: 1

   * - arc
     - slow, views / flat
     - fast, views / flat
   * - ``core_rst_n`` to ``host_in_ready``, earliest to latest
     - 5.553 to 6.224 / 5.555 to 6.218 ns
     - 2.275 to 2.569 / 2.276 to 2.568 ns
   * - ``core_rst_n`` to ``host_out_valid``
     - 5.671 to 6.353 / 5.673 to 6.347 ns
     - 2.398 to 2.707 / 2.399 to 2.705 ns
   * - ``dn_rst_n`` to ``scan_out[14]``
     - 4.567 to 5.113 / 4.562 to 5.098 ns
     - 1.843 to 2.075 / 1.837 to 2.066 ns
   * - ``scan_en`` setup slack, zero delay from the pin's edge
     - 38.977 / 38.979 ns
     - 39.431 / 39.433 ns
   * - ``scan_en`` hold slack, zero delay from the pin's edge
     - -1.907 / -1.908 ns
     - -0.728 / -0.729 ns

``make check-views-bad`` fails on three spoiled views: a fast functional
model without ``core_rst_n``'s arcs to ``host_in_ready``, a slow shift model
without the ``scan_en`` checks, and models with both 0.2 ns late.

Short port-reset pulses
-----------------------

``reset_short`` drops ``dn_rst_n``, ``up_rst_n`` or both for 0.2 to 47.9 ns,
104 pulses in ten widths, at phases spread over ``core_clk`` and the
forwarded clock with the pulsed ports at full rate. It passes in both
simulators:

.. code-block:: text

   reset_short: 104 pulses (42 on dn, 42 on up, 20 on both), 10 widths 0.20 to 47.90 ns, phases in 49 of 64 cells
   (1 ns of core_clk by 1/8 of the forwarded clock) on dn and 53 on up, beat 0 held at 50 falls; records lost at most
   3 (of 9 in flight), overflow added at most 1 (at 4 port resets), records refused up to 12.1 ns and taken from
   28.6 ns after release at the latest (recovery 64 ns)

The run replaces the second host run (``+test=host +seed=2``), so the bench
keeps its twelve runs, and sign-off runs it on both netlists from every
start. ``make check-reset-short-bad`` fails it on a synchronizer whose first
flop samples the pin. A simulation without cell timing clears every flop on
any pulse, so the flops' own minimum pulse width is not checked.

Release runs
------------

Run 46 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
8b1cae4. It rebuilt the final DEF of release 1.2 byte for byte (sha256
``6c4ea218cf55e3e5...``) and the views, and took 40 minutes at 8 threads.

.. code-block:: text

   figures: ... power_mw=124.42 period_ns=8 setup_slack_ns=0.7271 hold_slack_ns=0.060594 ...
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-views: PASS
   check-workload-same: passed, 15 runs agree, report build/ste/reports/workload_same.md
   signoff: sign-off and the project's checks passed

Only the power figure of ``runs/signoff.csv`` changed, from 107.465 to
124.42 mW. Coverage stayed at 100% of lines and branches and the mutant
scores at 96.7% and 95.0%, with the two survivors of release 1.2, after the
second host run gave way to ``reset_short``.

Run 47 is ``make release`` from a clean checkout of 68810e0, which carries
run 46's figures. It rebuilt the same final DEF and gave
``SIGNOFF PASS ste: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, with the lock (2 of 2) and the record (19 of 19) compared, and
every own check, ``check-views`` and simulation passed.

``make ci`` from a fresh clone of 3436488 through ``.ci/run``, with an empty
home, ran its 17 steps in 1699 s and ended ``ci: 17 passed, 0 failed``.
