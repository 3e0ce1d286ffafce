Release 1.5
===========

Release 1.5 adds the metal fill of ``runs/19-metal-fill.rst`` to the layout
of release 1.4 and changes no RTL. The flow up to the repair stage is that of
release 1.4, and it rebuilt the same repaired DEF (``984e710e``) in every run
below. The fill stage, the final stage and the GDS step come after it.

Record run
----------

Run 63 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 0677caa:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3086 s
   PASS  lvs          11 of 11 items passed, 2096 s
   PASS  routing      6 of 6 items passed, 3199 s
   SIGNOFF PASS ste: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks, ``check-views`` and every simulation passed in the
same run. Against run 55 the fill adds about 20 minutes to sign-off's DRC and
routing checks. Sign-off's extraction leaves fill out, so its slack figures
equal run 55's (+0.903 ns setup, +0.086 ns hold). Its power, 126.7 mW against
126.9 mW, differs because the testbench's host driver now draws from a
generator of its own (``runs/17-offset-mixed.rst``), which moves the traffic
stretch to 7998 to 104022 ns.

Two clean builds of commit 0677caa, the one of run 63 and the one whose GDS
runs 60 to 62 read, gave the same final DEF (``99f9ad6c``) and a
byte-identical GDS (``d74999ab``).

Timing and power with the fill counted
--------------------------------------

Run 64 is ``make fill-timing`` on the same layout, against run 63. Sign-off's
parasitics, slack, clocks, electrical and power checks passed on the copy
with the fill joined to VSS:

.. code-block:: text

   figures: power_mw=127.96 period_ns=8 setup_slack_ns=0.64307 hold_slack_ns=0.085627

.. list-table::
   :header-rows: 1

   * - figure
     - without fill (run 63)
     - with grounded fill (run 64)
   * - setup, func, slow
     - +0.903 ns
     - +0.643 ns
   * - setup, shift, slow
     - +26.346 ns
     - +26.032 ns
   * - setup, func, fast
     - +2.916 ns
     - +2.871 ns
   * - hold, func, slow
     - +0.206 ns
     - +0.248 ns
   * - hold, fast, func and shift
     - +0.087 and +0.086 ns
     - +0.086 and +0.086 ns
   * - wire capacitance, slow
     - 1152.2 pF
     - 1256.5 pF
   * - mean register arrival of core_clk, slow
     - 2.256 ns
     - 2.291 ns
   * - mean register arrival of dn_fclk and up_fclk, slow
     - 1.145 and 1.136 ns
     - 1.167 and 1.157 ns
   * - power, typical, traffic stretch
     - 126.73 mW
     - 127.96 mW
   * - switching power
     - 22.18 mW
     - 23.41 mW

On that run's parasitics ``make check-ports`` and ``make check-clocks`` gave
these figures, set beside the flow's own extraction, which counts the fill as
grounded metal too (run 63):

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - sign-off's extraction (run 64)
     - the flow's (run 63)
   * - capture skew, dn and up, slow
     - 0.3 ns
     - 0.035 and 0.049 ns
     - 0.034 and 0.049 ns
   * - capture insertion, dn and up, slow
     - 1.0 ns
     - 0.874 and 0.863 ns
     - 0.877 and 0.869 ns
   * - capture insertion, dn and up, fast
     - 1.0 ns
     - 0.357 and 0.356 ns
     - 0.358 and 0.357 ns
   * - capture setup and hold, slow
     - positive
     - 3.033 and 3.147, 1.926 and 1.287 ns
     - 3.035 and 3.147, 1.926 and 1.278 ns
   * - core_clk skew, slow and fast
     - 0.6 ns
     - 0.379 and 0.195 ns
     - 0.373 and 0.190 ns
   * - core_clk insertion, slow and fast
     - 3.0 ns
     - 2.634 and 1.178 ns
     - 2.636 and 1.176 ns

Density
-------

Run 61 was ``signoff run signoff/density.toml --only drc`` on the filled
layout of 0677caa, a configuration of its own with ``[decks] density = true``,
in 2147 s:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2147 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (2306.16, 514.08) in ste

Every other rule of the main deck and of the density deck passed. TM2.c is
the global TopMetal2 minimum, which the chip meets, since the block draws no
TopMetal2. ``signoff/ste.toml`` therefore keeps density off, with that
reason.

Run 62 was ``make density-deck``, the kit's own density deck on the same GDS
on two threads, in 1184 s. It judged 37 rules: AFil.g, AFil.g1, AFil.g2,
AFil.g3, GFil.g, M1.j to M5.j and M1.k to M5.k, M1Fil.h to M5Fil.h and
M1Fil.k to M5Fil.k, TM1.c, TM1.d, TM2.c, TM2.d, LBE.i and Slt.i on Metal1 to
TopMetal2. Only TM2.c has a marker, the whole block at 0.00%. Its
global figures are Activ 38.86%, GatPoly 20.17%, Metal1 41.93%, Metal2
35.75%, Metal3 37.31%, Metal4 41.35%, Metal5 45.49%, TopMetal1 34.64% and
TopMetal2 0%. ``make check-density`` gave the same global figures within
0.04 points in run 63, and the lowest and highest windows at a 100 um step
that ``doc/integration.rst`` gives.

The kit's extra rules
---------------------

Run 60 was ``signoff run signoff/extra_rules.toml --only drc`` on the filled
GDS of 0677caa, a configuration of its own with ``[decks] extra_rules = true``,
with four sign-off cores. It ran the kit's main and extra rules, 862 KLayout
rules against the 590 of the release run, and found no marker in 5588 s
(93 minutes), most of it in one extra-rule deck on one core:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5588 s
           note: density was not checked

Release run
-----------

Run 65 was ``make release`` from a clean checkout of commit 3f13614, which
carries run 63's figures. It applied the release bars, compared the lock and
the record, and rebuilt the same final DEF (``99f9ad6c``) and GDS
(``d74999ab``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ste: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: sign-off and the project's checks passed

Every own check, ``check-views`` and simulation passed in the same run.

``make ci`` from a fresh clone of commit ce2ebaf, through ``.ci/run`` with an
empty home and every core (``CI_CORES`` 15: the function sign-off 10, the
flow 5, each later group 3), ran 26 steps in seven groups:

.. code-block:: text

   ci: ci-function              function      21:11:43  21:33:14     1292   3934  passed
   ci: ci-flow                  flow          21:11:43  21:16:36      293    847  passed
   ci: check-workload-same-bad  workload-bad  21:16:36  21:41:53     1518   1832  passed
   ci: check-workload-same      workload      21:16:36  21:27:22      646    850  passed
   ci: check-density-bad        fill          21:19:46  21:26:29      403    745  passed
   ci: 21:11:43 to 21:41:53, 1811 s
   ci: 26 passed, 0 failed

A ``make release`` and a trial sign-off ran on the machine beside it. The
longest chain is the flow and the workload comparison's bad cases, whose two
Verilator builds run one after the other in one recipe. The first
fresh-clone run of the same tree had failed that step when the disk filled
with build folders of earlier releases, and was repeated once they were
removed. Without the bad cases' split the run cannot come much under 30
minutes on this machine.

What was not run
----------------

* The trial metal fix on this layout (run 66, ``runs/18-metal-fix-fill.rst``)
  ran beside run 65 and the CI run, and its own checks were not run.
* No other fill spacing than 0.42 um from signal wiring and 1.0 um from
  clock wiring was timed.
