Hand-off views from the integrator's side
=========================================

``make check-views`` places and times the block from ``build/ste/views`` and
the kit's standard-cell Liberty and LEF alone, as the chip integrator will.
It reads the LEF into a chip floorplan with a 50 um margin, routes all 305
ports to their pins, and times a chip netlist (``checks/views/chip.v``) that
instantiates the block from its Liberty model, one mode and corner in each
session, with ``constraints/integration/func.sdc`` and ``shift.sdc``. It then
compares each port group's worst slack with the flat figures of the final
layout (``make check-ports`` and the sign-off timing reports).

First run
---------

On the views of run 8 the check failed with 1,489 misses. The views had no
shift models, no recovery checks on the resets, supply pin shapes on Metal1
and Metal5 beside TopMetal1, and an abstract whose obstructions reached
0.63 um past the outline over every north and south pin:

.. code-block:: text

   router stopped with DRT-0073 (no access point for u_ste/core_clk)

``flow/views.tcl`` now writes shift models and constraints, recovery arcs on
the resets, TopMetal1 supply pins only, and obstructions clipped to the
outline (commit d7aa1fc). The host link and scan ports are timed against the
host's and tester's registers on a chip tree balanced to the block's own
insertion delay, which the model reports, with 5% variation on that tree.

On the layout of run 12 the check then failed once more:

.. code-block:: text

   MISS: shift at slow: scan_out[9] hold slack -0.035 ns at the chip

Sign-off times ``scan_out`` from the mean register arrival, while the
tester's clock at the chip arrives up to 0.7 ns after the last register's
early clock at the slow corner. The functional constraints now hold each scan
output 1.0 ns behind its chain's last clock pin (``set_min_delay``), so the
repair gives these paths the delay, and every scan chain ends on a register
with a reset, which also cleared unknown scan outputs after reset in
``make check-xprop``. On run 13 three host outputs missed hold in shift at the
chip by up to 0.202 ns for the same reason, and the flow now holds each host
output 0.8 ns behind its register (``runs/08-release-closure.rst``).

Release figures
---------------

Run 18's views, worst slack of each port group in ns, chip from the views
against flat from the layout:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``dn_data[*]``
     - func
     - 3.520 / 3.522
     - 1.423 / 1.423
     - 3.897 / 3.898
     - 1.395 / 1.395
   * - ``up_data[*]``
     - func
     - 3.486 / 3.486
     - 1.424 / 1.424
     - 3.888 / 3.888
     - 1.393 / 1.393
   * - ``host_in_data[*]``
     - func
     - 1.973 / 2.160
     - 0.733 / 0.599
     - 3.366 / 3.450
     - 0.251 / 0.186
   * - ``host_out_data[*]``
     - func
     - 0.870 / 0.979
     - 1.731 / 2.208
     - 2.987 / 3.005
     - 0.660 / 0.862
   * - ``host_in_ready``
     - func
     - 1.467 / 1.574
     - 1.843 / 2.271
     - 3.076 / 3.130
     - 0.698 / 0.880
   * - ``host_out_ready``
     - func
     - 0.974 / 1.205
     - 1.143 / 1.076
     - 2.881 / 3.003
     - 0.429 / 0.417
   * - ``scan_in[*]``
     - shift
     - 26.150 / 26.526
     - 0.983 / 0.561
     - 28.489 / 28.503
     - 0.304 / 0.183
   * - ``scan_out[*]``
     - shift
     - 25.858 / 25.724
     - 1.926 / 2.766
     - 28.247 / 28.213
     - 0.695 / 0.949

The check passed (``check-views: PASS``) in run 18, with every chip slack
positive in both modes at both corners.

Capture ports agree with the flat figures within a few ps. The host link and
scan ports differ by their reference point: sign-off counts from the mean
register arrival, the chip from the tree balanced to the latest one, and
sign-off credits the clock reconvergence that a neighbour does not share.
These rows are explained rather than held to a tolerance. The resets differ by
their budgets, 64 ns and 540 core cycles for the release at the chip against
the block's own 6 ns bound.

Bad inputs
----------

``make check-views-bad`` spoils a copy of the views and requires a failure:

.. code-block:: text

   views_missing_arc: func model at slow: dn_data[5] has no setup arc against dn_fclk
   views_moved_pin: pin up_valid at 4403.90 to 4404.10 um, 1027.44 to 1028.16 um up, is off the east end of the south edge

Not shown by the views
----------------------

* ``scan_en`` has no arc in either mode, since both hold it constant, as
  sign-off does.
* Reset assertion and the 48 ns minimum length have no timing arc. The
  integrator's constraints bound the assertion, but nothing checks it.
* The model gives only the whole forwarded-clock tree, so the capture
  registers' own insertion delay and skew come from ``make check-ports``.
* Supply via stacks, strap ends and the edge rows' n-wells reach up to
  0.63 um past the outline, given as the distance a neighbour must keep.
