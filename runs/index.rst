Runs
====

Each row is one run of the flow on the full-size design. ``signoff.csv`` holds
the figures of the last whole sign-off run, written by
``signoff run signoff/ste.toml --record``. Slack is at the slow
corner for setup and the fast corner for hold, in ns, with the clocks ideal
before the clock-tree stage. Area is the standard-cell area in mm2.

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
