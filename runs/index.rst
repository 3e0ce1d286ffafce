Runs
====

Each row is one run of the flow on the full-size design. ``signoff.csv`` holds
the figures of the last whole sign-off run, written by
``signoff run signoff/ste.toml --record``. Slack is at the slow
corner for setup and the fast corner for hold, in ns, with the clocks ideal
before the clock-tree stage. Area is the standard-cell area in mm2. A figure
marked (flow) is the flow's own estimate, where sign-off did not run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - ``RULES``
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - 1
     - 5205e3a
     - synthesis
     - 64
     -
     -
     -
     -
     -
     - 1.127
     - :doc:`01-rule-count`
   * - 2
     - 5205e3a
     - synthesis
     - 72
     -
     -
     -
     -
     -
     - 1.189
     - :doc:`01-rule-count`
   * - 3
     - e6e0588
     - placement
     - 64
     - +0.291
     - 0
     -
     -
     -
     - 1.127
     - :doc:`02-core-sizing`
   * - 4
     - 2870fea
     - placement
     - 72
     - +0.346
     - 0
     - -0.187
     -
     -
     - 1.471
     - :doc:`02-core-sizing`
   * - 5
     - 1430585
     - sign-off
     - 72
     - +0.950
     - 0
     - -0.767
     - 0
     - 4
     - 1.785
     - :doc:`03-first-signoff`
   * - 6
     - 6abee6f
     - sign-off
     - 72
     - +0.150
     - 0
     - +0.026
     - 0
     - 0
     - 1.739
     - :doc:`04-clean-signoff`
   * - 7
     - aa7ccc2
     - sign-off
     - 72
     - +0.258
     - 0
     - +0.070
     - 0
     - 0
     - 1.748
     - :doc:`04-clean-signoff`
   * - 8
     - 0e39f38
     - make signoff, clean checkout
     - 72
     - +0.258
     - 0
     - +0.070
     - 0
     - 0
     - 1.748
     - :doc:`04-clean-signoff`
   * - 9
     - 09faa52
     - sign-off
     - 72
     - +0.217
     - 0
     - +0.055
     - 0
     - 0
     - 1.764
     - :doc:`06-port-reset`
   * - 10
     - 6047ed0
     - sign-off
     - 72
     - +0.692
     - 0
     - +0.044
     - 0
     - 0
     - 1.718
     - :doc:`06-port-reset`
   * - 11
     - bcaaaa2
     - sign-off clocks, electrical, slack
     - 72
     - +0.508
     - 0
     - +0.070
     - 0
     -
     -
     - :doc:`06-port-reset`
   * - 12
     - adcc96d
     - make signoff, clean checkout, refused
     - 72
     - +0.327 (flow)
     - 0
     - +0.049 (flow)
     - 0
     -
     -
     - :doc:`08-release-closure`
   * - 13
     - c278b97
     - sign-off timing checks
     - 72
     - +0.794
     - 0
     - +0.073
     - 0
     -
     -
     - :doc:`08-release-closure`
   * - 14
     - not committed
     - sign-off timing checks
     - 72
     - +0.214
     - 0
     - +0.073
     - 0
     -
     -
     - :doc:`08-release-closure`
   * - 15
     - not committed
     - sign-off timing checks
     - 72
     - +0.105
     - 0
     - +0.064
     - 0
     -
     -
     - :doc:`08-release-closure`
   * - 16
     - not committed
     - repair stage
     - 72
     - -0.189 (flow)
     - -0.405 (flow)
     - +0.038 (flow)
     - 0
     -
     -
     - :doc:`08-release-closure`
   * - 17
     - 0aa946c
     - sign-off timing checks
     - 72
     - +0.387
     - 0
     - +0.085
     - 0
     -
     -
     - :doc:`08-release-closure`
   * - 18
     - 0aa946c
     - make signoff --record, clean checkout
     - 72
     - +0.387
     - 0
     - +0.085
     - 0
     - 0
     - 1.824
     - :doc:`08-release-closure`
   * - 19
     - 6be1b63
     - make release, clean checkout
     - 72
     - +0.387
     - 0
     - +0.085
     - 0
     - 0
     - 1.824
     - :doc:`08-release-closure`
   * - 20
     - 09faa52
     - sign-off slack, rebuilt run 9
     - 72
     - +0.217
     - 0
     - +0.055
     - 0
     - 0
     - 1.764
     - :doc:`10-update-loop`
   * - 21
     - 6047ed0
     - placement
     - 72
     -
     -
     -
     -
     -
     -
     - :doc:`10-update-loop`
   * - 22
     - not committed
     - sign-off slack
     - 72
     - +0.468
     - 0
     - +0.068
     - 0
     - 0
     - 1.818
     - :doc:`10-update-loop`
   * - 23
     - not committed
     - global route, stopped on congestion
     - 72
     -
     -
     -
     - GRT-0232
     -
     -
     - :doc:`10-update-loop`
   * - 24
     - not committed
     - sign-off slack, clocks, electrical
     - 72
     - +0.873
     - 0
     - +0.069
     - 0
     - 0
     - 1.820
     - :doc:`10-update-loop`
   * - 25
     - 6181f98
     - sign-off slack, electrical
     - 72
     - +0.224
     - 0
     - +0.029
     - 0
     - 0
     - 1.823
     - :doc:`09-outline`
   * - 26
     - not committed
     - sign-off slack, electrical (failed)
     - 72
     - +0.320
     - 0
     - +0.009
     - 0
     - 0
     - 1.903
     - :doc:`10-update-loop`
   * - 27
     - 6fe9efe
     - sign-off slack, electrical
     - 72
     - +0.755
     - 0
     - +0.028
     - 0
     - 0
     - 1.851
     - :doc:`10-update-loop`
   * - 28
     - not committed
     - repair stage
     - 72
     - +0.707 (flow)
     - 0
     - +0.036 (flow)
     - 0
     - 0
     -
     - :doc:`10-update-loop`
   * - 29
     - b6a9e63
     - sign-off slack, electrical, clocks
     - 72
     - +0.893
     - 0
     - +0.056
     - 0
     - 0
     - 1.817
     - :doc:`10-update-loop`
   * - 30
     - b6a9e63
     - make signoff --record, clean checkout
     - 72
     - +0.893
     - 0
     - +0.056
     - 0
     - 0
     - 1.817
     - :doc:`11-release-1-1`
   * - 31
     - 903ce1e
     - make release, clean checkout
     - 72
     - +0.893
     - 0
     - +0.056
     - 0
     - 0
     - 1.817
     - :doc:`11-release-1-1`
   * - 32
     - 903ce1e
     - sign-off power, ir, traffic window
     - 72
     -
     -
     -
     -
     -
     -
     - :doc:`12-power`
   * - 33
     - 32335dc
     - sign-off power, ir, 4 threads
     - 72
     -
     -
     -
     -
     -
     -
     - :doc:`12-power`
   * - 34
     - not committed
     - sign-off power, ir, 4 threads
     - 72
     -
     -
     -
     -
     -
     -
     - :doc:`12-power`
   * - 35
     - 78489de
     - whole sign-off
     - 72
     - +0.913
     - 0
     - +0.029
     - 0
     - 0
     -
     - :doc:`12-power`
   * - 36
     - e129b72
     - sign-off slack, electrical, clocks, power, ir
     - 72
     - +0.760
     - 0
     - +0.012
     - 0
     - 0
     -
     - :doc:`12-power`
   * - 37
     - not committed
     - sign-off slack, electrical, clocks, power, ir
     - 72
     - +0.906
     - 0
     - +0.028
     - 0
     - 0
     -
     - :doc:`12-power`
   * - 38
     - not committed
     - sign-off slack, electrical, clocks, power, ir
     - 72
     - +0.760
     - 0
     - +0.025
     - 0
     - 0
     -
     - :doc:`12-power`
   * - 39
     - not committed
     - sign-off slack, electrical, clocks, power, ir
     - 72
     - +0.648
     - 0
     - +0.061
     - 0
     - 0
     -
     - :doc:`12-power`
   * - 40
     - 91d267b
     - sign-off slack, electrical, clocks, power, ir
     - 72
     - +0.727
     - 0
     - +0.061
     - 0
     - 0
     -
     - :doc:`12-power`
   * - 41
     - not committed
     - repair stage
     - 72
     - -0.338 (flow)
     - -0.986 (flow)
     - -0.007 (flow)
     -
     -
     -
     - :doc:`12-power`
   * - 42
     - 91d267b
     - make signoff --record, clean checkout
     - 72
     - +0.727
     - 0
     - +0.061
     - 0
     - 0
     - 1.830
     - :doc:`12-power`
   * - 43
     - ad6a152
     - make release, clean checkout
     - 72
     - +0.727
     - 0
     - +0.061
     - 0
     - 0
     - 1.830
     - :doc:`12-power`
   * - 44
     - d7f49a7
     - sign-off power, ir, every profile counting, release 1.2 layout
     - 72
     -
     -
     -
     -
     -
     -
     - :doc:`13-release-1-3`
   * - 45
     - d7f49a7
     - sign-off power, ir, every profile counting, release 1.1 layout (903ce1e)
     - 72
     -
     -
     -
     -
     -
     -
     - :doc:`13-release-1-3`
   * - 46
     - 8b1cae4
     - make signoff --record, clean checkout
     - 72
     - +0.727
     - 0
     - +0.061
     - 0
     - 0
     - 1.830
     - :doc:`13-release-1-3`
   * - 47
     - 68810e0
     - make release, clean checkout
     - 72
     - +0.727
     - 0
     - +0.061
     - 0
     - 0
     - 1.830
     - :doc:`13-release-1-3`
   * - 48
     - fc0476a
     - sign-off, bench and RTL checks stopped
     - 72
     - +0.959
     - 0
     - +0.080
     - 0
     - 0
     - 1.861
     - :doc:`15-release-1-4`
   * - 49
     - 1bb9b3e
     - sign-off slack
     - 72
     - +0.698
     - 0
     - +0.053
     - 0
     - 0
     - 
     - :doc:`15-release-1-4`
   * - 50
     - 5f75746
     - sign-off, all but the record passed
     - 72
     - +0.922
     - 0
     - +0.088
     - 0
     - 0
     - 1.860
     - :doc:`15-release-1-4`
   * - 51
     - 92a168a
     - sign-off slack, check-views
     - 72
     - +0.890
     - 0
     - +0.090
     - 0
     - 0
     - 
     - :doc:`15-release-1-4`
   * - 52
     - 92a168a
     - make signoff --record, clean checkout
     - 72
     - +0.890
     - 0
     - +0.090
     - 0
     - 0
     - 1.863
     - :doc:`15-release-1-4`
   * - 53
     - d3254f7
     - make release, clean checkout
     - 72
     - +0.890
     - 0
     - +0.090
     - 0
     - 0
     - 1.863
     - :doc:`15-release-1-4`
   * - 55
     - a31faa7
     - make signoff --record, clean checkout
     - 72
     - +0.903
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`15-release-1-4`
   * - 56
     - a29945f
     - make release, clean checkout
     - 72
     - +0.903
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`15-release-1-4`
   * - 57
     - f65c0f9
     - metal fix trial on the filled layout, sign-off ``metal_trial --record``
     - 72
     - +0.867
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`18-metal-fix-fill`
   * - 58
     - a9b6831
     - sign-off timing and power, the filled layout as built
     - 72
     - +0.903
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`19-metal-fill`
   * - 59
     - a9b6831
     - the same on a copy with the fill grounded
     - 72
     - +0.643
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`19-metal-fill`
   * - 60
     - 0677caa
     - sign-off ``extra_rules`` drc on the filled GDS
     - 72
     -
     -
     -
     - 0
     - 0
     - 1.866
     - :doc:`20-release-1-5`
   * - 61
     - 0677caa
     - sign-off ``density`` drc on the filled GDS
     - 72
     -
     -
     -
     - 0
     - 1 (TM2.c)
     - 1.866
     - :doc:`20-release-1-5`
   * - 62
     - 0677caa
     - the kit's density deck on the filled GDS
     - 72
     -
     -
     -
     - 0
     - 1 (TM2.c)
     - 1.866
     - :doc:`20-release-1-5`
   * - 63
     - 0677caa
     - make signoff --record, clean checkout
     - 72
     - +0.903
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`20-release-1-5`
   * - 64
     - 0677caa
     - make fill-timing on run 63's layout
     - 72
     - +0.643
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`20-release-1-5`
   * - 65
     - 3f13614
     - make release, clean checkout
     - 72
     - +0.903
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`20-release-1-5`
   * - 66
     - 3f13614
     - metal fix trial on run 63's layout, sign-off ``metal_trial``
     - 72
     - +0.867
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`18-metal-fix-fill`
   * - 67
     - 2cc2db4
     - sign-off parasitics and slack of release 1.5's layout with the fill grounded
     - 72
     - +0.643
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`21-path-groups`
   * - 68
     - 2cc2db4
     - group and stage tables of release 1.5's layout, with and without fill
     - 72
     - +0.643
     - 0
     - +0.086
     - 0
     - 0
     - 1.866
     - :doc:`21-path-groups`
   * - 69
     - 86c3b07
     - cells added by class on release 1.5's stages
     - 72
     - 
     - 
     - 
     - 
     - 
     - 1.866
     - :doc:`22-added-cells`
   * - 70
     - be6ad63
     - delay cell check on release 1.5's final database
     - 72
     - 
     - 
     - 
     - 
     - 
     - 1.866
     - :doc:`23-delay-cells`
   * - 71
     - 36e5920
     - make signoff --record, clean checkout
     - 72
     - +0.911
     - 0
     - +0.074
     - 0
     - 0
     - 1.841
     - :doc:`25-release-1-6`
   * - 72
     - fdd924a
     - make fill-timing on run 71's layout
     - 72
     - +0.874
     - 0
     - +0.092
     - 0
     - 0
     - 1.841
     - :doc:`25-release-1-6`
   * - 73
     - fdd924a
     - group and stage tables and cells by class on run 71's layout
     - 72
     - +0.874
     - 0
     - +0.092
     - 0
     - 0
     - 1.841
     - :doc:`25-release-1-6`
   * - 74
     - 55a1dfa
     - make release, clean checkout
     - 72
     - +0.911
     - 0
     - +0.074
     - 0
     - 0
     - 1.841
     - :doc:`25-release-1-6`
   * - 75
     - f3d6264
     - metal fix trial on run 71's layout, sign-off ``metal_trial``
     - 72
     - +0.911
     - 0
     - +0.074
     - 0
     - 0
     - 1.841
     - :doc:`24-metal-fix-1-6`
   * - 76
     - 032ddad
     - make ci, fresh clone
     - 72
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`25-release-1-6`
   * - 77
     - 39c2cbd
     - the kit's density deck on the release GDS
     - 72
     - 
     - 
     - 
     - 0
     - 1 (TM2.c)
     - 1.841
     - :doc:`25-release-1-6`
   * - 78
     - 39c2cbd
     - sign-off ``extra_rules`` drc on the release GDS
     - 72
     -
     -
     -
     - 0
     - 0
     - 1.841
     - :doc:`25-release-1-6`
   * - 79
     - 39c2cbd
     - make ci, fresh clone
     - 72
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`25-release-1-6`
   * - 80
     - c5a9cd3
     - clock level table on release 1.6
     - 72
     - 
     - 
     - 
     - 
     - 
     - 1.841
     - :doc:`26-clock-levels-1-6`
   * - 81
     - bceef52
     - hold cells by path on release 1.6
     - 72
     - 
     - 
     - +0.074
     - 
     - 
     - 1.841
     - :doc:`27-hold-cells-1-6`
   * - 82
     - d0d38ef
     - scan order by leaf on release 1.6's tree stage
     - 72
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`30-clock-balance`
   * - 83
     - 6e1a5a3
     - final, rebuilt wide gated trees and hold repair (flow)
     - 72
     - +0.744 (flow)
     - 0
     - +0.070 (flow)
     - 0
     - 0
     - 1.803
     - :doc:`30-clock-balance`
   * - 84
     - ac52633
     - sign-off slack, clocks, electrical and power, and make fill-timing
     - 72
     - +0.907
     - 0
     - +0.033
     - 0
     - 
     - 
     - :doc:`30-clock-balance`
   * - 85
     - cd8f61d
     - trial metal fix on release 1.7: sign-off, fill timing and own checks
     - 72
     - +0.915
     - 0
     - +0.033
     - 0
     - 0
     - 1.803
     - :doc:`29-metal-fix-1-7`
   * - 86
     - 3b20ecb
     - CI steps timed alone
     - 72
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`28-ci-time`
   * - 87
     - 6e1a5a3
     - make signoff --record, clean checkout
     - 72
     - +0.915
     - 0
     - +0.033
     - 0
     - 0
     - 1.803
     - :doc:`31-release-1-7`
   * - 88
     - 9a70294
     - make release, clean checkout
     - 72
     - +0.915
     - 0
     - +0.033
     - 0
     - 0
     - 1.803
     - :doc:`31-release-1-7`
   * - 89
     - 9a70294
     - make fill-timing on the release layout
     - 72
     - +0.853
     - 0
     - +0.088
     - 0
     - 
     - 1.803
     - :doc:`31-release-1-7`
   * - 90
     - abd2d07
     - make ci, fresh clone
     - 72
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`31-release-1-7`
   * - 91
     - 9a70294
     - clock levels, hold cells and path groups on the release layout
     - 72
     - +0.853
     - 0
     - +0.088
     - 
     - 
     - 1.803
     - :doc:`31-release-1-7`
   * - 92
     - 09e182e
     - make signoff, clean checkout, check reports of the release layout
     - 72
     - +0.915
     - 0
     - +0.033
     - 0
     - 0
     - 1.803
     - :doc:`32-release-1-7-checks`
   * - 93
     - 09e182e
     - make fill-timing on run 92's layout
     - 72
     - +0.853
     - 0
     - +0.088
     - 0
     - 
     - 1.803
     - :doc:`32-release-1-7-checks`
   * - 94
     - 09e182e
     - the kit's stricter antenna deck on run 92's chip of the views
     - 72
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`32-release-1-7-checks`
   * - 95
     - e51e5cb
     - make ci, fresh clone
     - 72
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`32-release-1-7-checks`

Three records hold runs that are not flow runs: ``14-pin-antennas.rst`` the
antenna checks of the views and the kit's stricter antenna deck on the
integrator's chip, ``16-metal-fix-trial.rst`` the trial metal-only fix on a
copy of the release 1.4 database, and ``17-offset-mixed.rst`` the testbench's
``offset_mixed`` run traced in both simulators, with the testbench fix and
its check. ``18-metal-fix-fill.rst`` holds the trial fix made again on a
filled layout, and ``19-metal-fill.rst`` the fill stage and the first timing
with the fill counted. ``21-path-groups.rst``, ``22-added-cells.rst`` and
``23-delay-cells.rst`` measure release 1.5's layout by path group, by class of
added cell and by delay cell wire, before the changes of release 1.6, and
``24-metal-fix-1-6.rst`` holds the trial fix made again on release 1.6.
``26-clock-levels-1-6.rst`` and ``27-hold-cells-1-6.rst`` measure release
1.6's clock trees by level and its hold cells by path before the changes of
release 1.7, ``28-ci-time.rst`` times CI's steps alone, and
``29-metal-fix-1-7.rst`` holds the trial fix made again on release 1.7.
``32-release-1-7-checks.rst`` holds the check reports of the release 1.7
layout that the integration notes quote.
