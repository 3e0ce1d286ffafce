Antenna data at the pins
========================

Release 1.4 puts one ``sg13g2_antennanp`` on every input net, so that a chip
wire of any length is discharged before it reaches a gate, and the
integrator's antenna check must see those diodes in the abstract. These runs
check what the abstract gives and route a long chip wire in ``make
check-views``. They ran on two layouts, each copied into a build folder of
its own with ``make views`` run on it:

* the release 1.3 layout, which has no pin diodes and four diodes of the
  flow's antenna repair on input nets,
* the first release 1.4 layout, built from commit 1bb9b3e.

The checks ran as committed in 4c231c6.

What the abstract already gives
-------------------------------

The abstract that ``make views`` writes already carries antenna statements
on every signal pin, from the routed layout, so ``flow/views.tcl`` is
unchanged. The views of the release 1.3 layout written again gave the same
``ste.lef`` byte for byte. A Metal2 input of that layout reads:

.. code-block:: text

   PIN dn_data[10]
     ANTENNAPARTIALMETALAREA 0.727900 LAYER Metal2 ;
     ANTENNAPARTIALMETALAREA 0.250000 LAYER Metal3 ;
     ...
     ANTENNAMODEL OXIDE1 ;
     ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
     ANTENNAMAXAREACAR 12.838650 LAYER Metal3 ;

The gate and diffusion areas stand on the highest layer that the net uses
inside the block, not on the pin's own layer, because the gate joins the pin
only once that layer is made. OpenROAD's ``check_antennas`` counts each area
from its layer up and adds the block's own metal. Restating the areas on the
pin's own layer would have hidden the faults of the release 1.4 layout below,
so they are kept as written. ``make check-views`` now holds them to the
kit's cell areas summed over each port's net in the final database
(``checks/views/antenna.tcl``). All 305 pins agreed on both layouts:

.. list-table::
   :header-rows: 1

   * - pins
     - gate um2, both layouts
     - diffusion um2, release 1.3
     - diffusion um2, release 1.4
   * - inputs behind one ``sg13g2_buf_2``
     - 0.2132
     - none, 2.0154 on four nets
     - 2.0154
   * - ``core_clk``, ``dn_fclk``, ``up_fclk``
     - 0.2262
     - none
     - 2.0154
   * - ``core_rst_n``, ``scan_mode``
     - 0.7254
     - none
     - 2.0154 on ``core_rst_n``, none on ``scan_mode``
   * - ``scan_en``
     - 1.4508
     - none
     - 2.0154
   * - outputs
     - none
     - 0.7068
     - 0.7068

The long chip wire
------------------

The kit's technology LEF allows a cumulative ratio of 200 on Metal1 to
Metal5 without diffusion, and 3200 to 2,000,000 over 0.16 to 100 um2 of
diffusion, which gives 40,308 for the diode's 2.0154 um2. Behind one buffer
input (0.2132 um2) a 0.2 um wire breaks 200 at 213.2 um. The check's wire is
600 um long on Metal3, from a chip pin on the south edge to the east-most
downstream input on Metal2 whose gate joins by Metal3 or below, so that the
run joins the gate as soon as Metal3 is made.

The router first hid the missing diode three ways. Its global route put an
``sg13g2_antennanp`` on the net (GRT-0015). With the cell barred, its
detailed route moved 453 um of the run to Metal2 at its end, which
``-skip_antennas`` leaves out (``tools/README.rst``). Left free, it lifted
the wire's first 46.3 um to Metal4, so that the run joins the gate only at
Metal4, and the ratio on Metal3 read 118.39. The check now closes Metal4 and
Metal5 over the way, bars the diode cell, measures the wire, and fails where
the run is shorter than 213.2 um or any of it lies above Metal3:

.. code-block:: text

   | pin | gate um2 | diffusion um2 | chip wire um | longest run um | breaks without a diode um | ratio found | ratio allowed |
   | dn_data[32] | 0.2132 | 0.0000 | Metal3 599.5, Metal2 50.7 | 599.5 on Metal3 | 213.2 | 620.77 | 200.00 |
   | dn_data[29] | 0.2132 | 2.0154 | Metal3 600.4, Metal2 51.4 | 600.4 on Metal3 | 213.2 | 681.00 | 200.00 |

.. list-table:: ``make check-views``, antennas at the chip
   :header-rows: 1

   * - layout and abstract
     - long wire
     - ratio found / allowed
     - chip nets over
     - verdict
   * - release 1.3, release abstract
     - ``dn_data[32]``
     - 620.77 / 200 on Metal3
     - 1
     - FAIL, as it must without diodes
   * - release 1.4, release abstract
     - ``dn_data[29]``
     - 681.00 / 200 on Metal3, 681.68 / 200 on Metal4
     - 3
     - FAIL
   * - release 1.4, release abstract, ``VIEWS_ANTENNA_PIN=dn_data[16]``
     - ``dn_data[16]``
     - 848.48 / 40,308 on Metal3
     - 2
     - FAIL on ``dn_data[49]`` and ``up_data[47]`` alone
   * - release 1.4, ``views_no_input_diffusion.tcl``, ``dn_data[16]``
     - ``dn_data[16]``
     - 848.48 / 200 on Metal3
     - 85
     - FAIL

``make check-views-bad`` passed on the release 1.4 layout in 121 s, with the
new case failing on 222 pins whose diffusion differs from the layout and on
the long wire. One ``make check-views`` takes 13 s.

Faults of the release 1.4 layout
--------------------------------

The check fails on the release abstract of the first release 1.4 layout,
and the abstract is right to make it fail:

.. code-block:: text

   MISS: the long chip wire to dn_data[29] breaks the antenna ratio, 681.68 on Metal4 over the 200.00 allowed
   MISS: antenna ratio of net dn_data[49] at the chip is 202.62 on Metal4, over the 200.00 allowed
   MISS: antenna ratio of net up_data[47] at the chip is 201.20 on Metal4, over the 200.00 allowed

* On 107 of the 222 input nets with a diode, the abstract gives the diode on
  a higher layer than the gate, so that the diode protects nothing below it.
  ``dn_data[29]`` has its gate by Metal3 and its diode by Metal5. On
  ``dn_data[49]`` the buffer ``input10409`` joins the pin by Metal4 at
  96 um from the south edge, and ``pin_diode_dn_data_49_`` stands 234 um
  further north and joins through Metal5. Its own Metal4 gives a ratio of
  157.9, and the check's 50 um chip wire takes it over 200.
* The diodes do not stand beside the first cell that the pin drives. The
  distance from each pin diode to the nearest other cell on its net is
  260.7 um at the median and up to 368.0 um (``pin_diode_dn_fclk``), and 158
  of 223 lie more than 20 um away.
* ``scan_mode`` has no diode on its net. ``pin_diode_scan_mode`` hangs on
  ``net23155``, behind the repair's buffers ``load_slew23718`` and
  ``load_slew23681``.

The diodes must stay beside the cell that the pin drives and join the net on
that cell's layer, and the repair must keep a pin diode on the port's own
net. That is work for the floorplan and placement scripts, which this run did
not change.

Strict antenna deck
-------------------

The kit's antenna deck passes a net once any diode joins it, on any layer, so
a stricter copy of it was run once on the chip of the release 1.4 check. In
that copy a gate with a diode gets no ratio on the layers where the diode has
joined, and the other layers keep theirs. ``make views-chip-gds`` merged the
chip's routed DEF from ``make check-views`` with the block's ``ste.gds``
(11 s), and the copy ran on the result at one thread:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=ste_chip.gds -rd topcell=ste_chip -rd report=antenna.lyrdb -rd threads=1

It took 1450 s, up to 3.4 GB, and gave 26 markers on three gates and no
other:

.. list-table::
   :header-rows: 1

   * - gate, chip um
     - net
     - cumulative ratio, strict deck
     - ``check_antennas``
     - markers
   * - 319.2, 78.8
     - ``dn_data[29]``, the long wire
     - 681.00 after Metal3, 681.68 after Metal4
     - 681.00 on Metal3, 681.68 on Metal4
     - Ant.b on Metal3 to TopMetal2, 10
   * - 216.9, 146.8
     - ``dn_data[49]``
     - 202.62 after Metal4
     - 202.62 on Metal4
     - Ant.b on Metal4 to TopMetal2, 8
   * - 4527.9, 59.9
     - ``up_data[47]``
     - 201.20 after Metal4
     - 201.20 on Metal4
     - Ant.b on Metal4 to TopMetal2, 8

Each gate is marked twice, once over its n and once over its p diffusion. The deck
carries a cumulative ratio on to the layers above, so a gate marked on Metal4
is marked again up to TopMetal2. Both tools found the same gates at the same
ratios, and none inside the block. The two ratios just over 200 lie within
the 220 that may stand, and the long wire's 681 does not.

On the release layout
---------------------

Commit 92a168a keeps each pin diode on its port's net and beside the cell
that the pin drives, in that cell's fence. On the layout that it builds, the
release layout of run 52, every input net has its diode within 12 um of that
cell (2.4 um at the median), ``scan_mode`` included. ``make check-views``
passed there: the long wire went to ``dn_data[32]`` and reached a cumulative
ratio of 659.42 against the 40,308 that the diode allows, no chip net broke
the rule, and the antenna areas of all 305 pins agreed with the layout. The
bad case without the inputs' diffusion failed as it must.

The strict deck ran again, as above, on the chip GDS that
``make views-chip-gds`` wrote from that check (the block's final DEF hashes
to 0b34825edfeb5fd5). It took 1423 s at one thread, up to 3.4 GB, and gave
no marker.

Commit a31faa7 routes the layout again with Metal2 kept off the unused
revision ties, and its layout is the one released (run 55). Every input
diode there stands within 13.3 um of its cell (2.4 um at the median).
``make check-views`` passed with the long wire to ``dn_data[32]`` at 653.57
of 40,308, and the strict deck on that check's chip GDS took 1568 s at one
thread and gave no marker.

Not checked
-----------

* Only one input carries a long wire. The other chip wires are the check's
  own, about 50 um from the edge to the pin, so the outputs' driver
  diffusion is read and compared with the layout but no chip net checks it.
* The side-area figures of the abstract are written and read, but the kit
  gives no side-area rule, so nothing judges them.
* The strict deck ran on the release 1.4 chips alone. On release 1.3 only
  ``check_antennas`` ran.
