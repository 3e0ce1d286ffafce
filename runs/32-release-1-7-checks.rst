Release 1.7 check reports
=========================

The integration notes quoted pins, antennas, chains, clear arcs, ``scan_en``
timing and the capture-port data sheet from release 1.4's layout (run 55),
and core_clk's figures from release 1.5's (run 63). This record holds the
runs that give them again from the release 1.7 layout, with the commands and
report lines that the integration notes quote.

Sign-off and checks (run 92)
----------------------------

Run 92 was ``make signoff`` from a clean checkout of commit 09e182e, at 8
threads, in 82 minutes. It rebuilt the release layout, final DEF
``4aff6984`` and GDS ``eb44125a``, as runs 87 and 88 did:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ste: 30 passed; not applicable: frozen, rebuilt, levels, faults
   checks: all passed
   check-views: PASS
   signoff: sign-off and the project's checks passed

Capture ports, from ``check_ports_7_final_slow.rpt`` and ``_fast.rpt`` (flat,
the flow's extraction with the fill grounded) and ``views.rpt`` (from the
views), in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - dn, slow
     - up, slow
     - dn, fast
     - up, fast
     - run 55, slow, dn and up
   * - insertion delay
     - 0.870
     - 0.860
     - 0.353
     - 0.354
     - 0.854 and 0.847
   * - skew
     - 0.029
     - 0.018
     - 0.009
     - 0.008
     - 0.030 and 0.046
   * - setup, flat
     - 3.420
     - 4.181
     - 3.855
     - 4.181
     - 3.029 and 3.134
   * - hold, flat
     - 1.606
     - 0.828
     - 1.463
     - 1.138
     - 1.946 and 1.287
   * - setup, views
     - 3.415
     - 4.178
     - 3.852
     - 4.180
     - 3.029 and 3.134
   * - hold, views
     - 1.608
     - 0.828
     - 1.464
     - 1.138
     - 1.946 and 1.288

``make check-clocks`` gives core_clk's insertion and skew as 2.642 and
0.324 ns at slow and 1.210 and 0.186 ns at fast, against 2.636 and 0.373 ns
at slow in run 63.

``make check-views``:

.. code-block:: text

   check-views: antennas at the chip, 0 violations, dn_data[32] at 581.70 of 40308.00 on Metal3
   check-views: antenna areas of 305 pins compared, 0 misses
   check-views: assertion slow core_rst_n host_in_ready fall 1 7.418 7.419 8.315 8.307 0.008
   check-views: assertion slow core_rst_n host_out_data[*] fall 64 7.102 7.103 8.266 8.258 0.010
   check-views: assertion slow core_rst_n host_out_valid fall 1 7.267 7.268 8.147 8.140 0.007
   check-views: assertion slow core_rst_n scan_out[*] fall 16 5.615 5.616 9.315 9.308 0.010
   check-views: assertion slow dn_rst_n scan_out[*] fall 1 4.492 4.482 5.037 5.018 0.019
   check-views: assertion slow up_rst_n scan_out[*] fall 1 5.475 5.475 6.127 6.118 0.009
   check-views: assertion fast core_rst_n host_in_ready fall 1 3.140 3.139 3.547 3.543 0.004
   check-views: assertion fast core_rst_n host_out_data[*] fall 64 2.987 2.987 3.527 3.523 0.004
   check-views: assertion fast core_rst_n host_out_valid fall 1 3.091 3.090 3.492 3.489 0.003
   check-views: assertion fast core_rst_n scan_out[*] fall 16 2.192 2.192 3.972 3.968 0.004
   check-views: assertion fast dn_rst_n scan_out[*] fall 1 1.849 1.842 2.087 2.076 0.011
   check-views: assertion fast up_rst_n scan_out[*] fall 1 2.111 2.108 2.373 2.369 0.004
   check-views: scan_en slow 38.318 38.319 -0.001 -2.170 -2.170 -0.000 scan_clk 19777
   check-views: scan_en fast 39.161 39.161 -0.000 -0.749 -0.750 0.001 scan_clk 19777

The assertion lines give the earliest and latest arrival from the views and
the flat layout, then their largest difference. The ``scan_en`` lines give
setup and hold slack with the enable changing at ``scan_clk``'s edge at the
pin, so it must be stable 40 - 38.318 = 1.68 ns before each edge and 2.17 ns
after it at slow (0.84 and 0.75 ns at fast). With the tester's budget, the
views' port rows in ``shift_slow.tsv`` and ``shift_fast.tsv`` give setup
24.489 and 27.692 ns and hold 1.295 and 0.580 ns, as in run 87. The pins'
antenna areas changed on two nets since run 55: ``core_rst_n`` now drives a
``sg13g2_buf_16`` (1.4508 um2) and ``scan_mode`` a ``sg13g2_buf_8``
(0.7254 um2).

``scan_chains.rpt`` gives chains 0 to 13 on core_clk with 1,217 or 1,218
flops and chains 14 and 15 with 1,308, as in run 55. ``check_spares.rpt``
gives 966 spare cells of 65,642 placed (1.47%) and 17,026 of 1,803,029 um2
(0.94%).

Pin diodes
----------

No check measures how far a pin diode stands from its cell, so the following
script was run in the router's shell, at one thread, on each stage of run
92's layout, with ``DB`` naming the stage's database. It takes, like the
flow's attachment, the input cell on the port net nearest the pin, and the
Manhattan distance between cell origins:

.. code-block:: tcl

   # Distance from each pin diode to the cell nearest the pin on its port net, cell origins, Manhattan
   read_db $::env(DB)
   set block [ord::get_db_block]
   set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
   set distances {}
   set worst {0 ""}
   set missing 0
   foreach bterm [$block getBTerms] {
       set net [$bterm getNet]
       if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} { continue }
       set name pin_diode_[regsub -all {\W} [$bterm getName] _]
       set diode [$block findInst $name]
       if {$diode eq "NULL" || [[$diode findITerm A] getNet] ne $net} { incr missing; puts "MISS $name"; continue }
       lassign [$diode getLocation] dx dy
       # The cell nearest the pin, as the flow picks the cell that the diode stands beside
       set box [$bterm getBBox]
       set px [expr {([$box xMin] + [$box xMax]) / 2}]
       set py [expr {([$box yMin] + [$box yMax]) / 2}]
       set first ""
       foreach iterm [$net getITerms] {
           if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq $name} { continue }
           lassign [[$iterm getInst] getLocation] x y
           set p [expr {abs($x - $px) + abs($y - $py)}]
           if {$first eq "" || $p < [lindex $first 0]} { set first [list $p $x $y] }
       }
       set best ""
       if {$first ne ""} {
           lassign $first p x y
           set best [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
       }
       if {$best eq ""} { incr missing; puts "MISS $name no cell"; continue }
       lappend distances $best
       if {$best > [lindex $worst 0]} { set worst [list $best $name] }
   }
   set sorted [lsort -real $distances]
   set n [llength $sorted]
   set median [expr {$n % 2 ? [lindex $sorted [expr {$n / 2}]] : ([lindex $sorted [expr {$n / 2 - 1}]] + [lindex $sorted [expr {$n / 2}]]) / 2.0}]
   puts [format "diodes %d, missing %d, median %.2f um, worst %.2f um (%s)" $n $missing $median [lindex $worst 0] [lindex $worst 1]]

.. list-table::
   :header-rows: 1

   * - stage
     - median
     - worst
   * - clock trees
     - 2.40 um
     - 33.84 um, ``pin_diode_host_in_data_20_``
   * - routing, fill
     - 2.40 um
     - 19.56 um, ``pin_diode_host_in_data_17_``
   * - repair, final
     - 2.40 um
     - 19.86 um, ``pin_diode_host_in_data_10_``

Each stage's attachment puts a diode back beside its cell when it stands more
than 10 um away, and the repair stage's log reports 8 put back, yet up to
19.86 um remain on the final layout against 13.3 um in run 55. The cause was
not traced. ``make check-views`` holds every pin's antenna areas to the layout
and its chip antenna check passes.

Fill timing (run 93)
--------------------

Run 93 was ``make fill-timing`` on run 92's layout, with run 92 as the base:
setup +0.853 ns and hold +0.088 ns, 127.37 mW, as in run 89. To compare with
the same extraction without fill, ``make check-ports check-clocks`` ran again
with sign-off's own parasitics of run 92, one corner at a time:

.. code-block:: text

   make check-ports check-clocks CHECK_CORNERS=slow CHECK_MODES=func \
       CHECK_SPEF=build/signoff/ste/parasitics/slow_1p08V_125C.spef REPORTS=build/ste/reports_nofill

.. list-table::
   :header-rows: 1

   * - figure
     - without fill
     - with the fill grounded
   * - capture insertion, dn and up, slow
     - 0.845 and 0.835 ns
     - 0.866 and 0.853 ns
   * - capture insertion, dn and up, fast
     - 0.347 and 0.347 ns
     - 0.351 and 0.352 ns
   * - capture hold, up, slow
     - 0.852 ns
     - 0.834 ns
   * - core_clk insertion, slow and fast
     - 2.594 and 1.192 ns
     - 2.637 and 1.212 ns
   * - core_clk skew, slow and fast
     - 0.319 and 0.185 ns
     - 0.318 and 0.188 ns

Power breakdown
---------------

``make power-breakdown POWER_OUT=build/signoff/ste`` on run 92's sign-off
gives 126.12 mW over 143,972 instances. The 138 spare flops take 0.756 mW,
all of it internal power, none switching.

Strict antenna deck (run 94)
----------------------------

``make views-chip-gds`` merged the chip DEF of run 92's ``make check-views``
with the block's ``ste.gds``, and the stricter copy of the kit's antenna deck,
made by the ``sed`` line of ``runs/14-pin-antennas.rst``, ran on it at one
thread:

.. code-block:: text

   klayout -b -r strict.drc -rd input=ste_chip.gds -rd topcell=ste_chip -rd report=antenna.lyrdb -rd threads=1

It took 2019 s and up to 3.7 GB, and its report holds 32 rule categories and
no marker, as in run 55.

CI (run 95)
-----------

Run 95 was ``make ci`` from a fresh clone of commit e51e5cb, which carries
the corrected documents, through ``.ci/run`` with an empty home:

.. code-block:: text

   ci: ci-function              function      20:13:09  20:39:11     1562   5053  passed
   ci: ci-flow                  flow          20:13:09  20:20:14      425   1191  passed
   ci: check-density-bad        fill          20:25:57  20:38:05      728   1352  passed
   ci: 20:13:09 to 20:39:11, 1562 s
   ci: 31 passed, 0 failed

The function sign-off set the longest chain, at 1562 s against 1038 s in run
90. The flow took 425 s against 279 s. The cause of the slower run was not
traced.
