Integration notes
=================

These notes are for the chip team that places ``exposure_bank`` in the
gateway. The block is flat, with its ten SRAM macros inside, and is handed
over as GDS, LEF, Liberty for the slow and fast corners, the netlist, SPEF and
the constraints by mode. The port behaviour is in the interface note.

Clocks
------

* ``clk`` is 805.66 MHz (1.2412 ns) and enters on M6 in the middle of the west
  edge. The block's own tree starts at a root buffer beside the pin, so the
  chip's clock net should end at the pin on M6 or M7.
* ``reg_clk`` is 100 MHz and asynchronous to ``clk``. The block synchronizes
  every crossing itself.
* In ``shift`` mode both clocks run at 10 ns.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, which the
Liberty views already include.

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
     - left to the chip
   * - ``event_`` inputs
     - 741 ps after arrival (period less the 500 ps input delay)
     - 500 ps
   * - ``verdict_`` and ``event_ready`` outputs
     - 681 ps (period less the 560 ps output delay)
     - 560 ps
   * - ``reg_`` ports
     - 5 ns
     - 5 ns
   * - ``scan_`` ports and ``test_mode``
     - 60% of the period
     - 40% of the period

The block assumes inputs driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded
by 10 fF. The ``event_`` and ``verdict_`` pins are on M4 in the middle 120 um of
the west edge, the ``reg_`` pins on M5 in the west part of the north edge and
the scan pins on the west part of the south edge.

Resets and test
---------------

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized
inside. ``test_mode`` must be held low in operation. In test it bypasses the
reset synchronizers so that the tester controls the resets directly.
``scan_en`` must be low in operation. The sixteen scan chains are listed in
the scan report of the layout run.

Power
-----

* Supplies are VDD and VSS at 0.63 V (SS) to the kit's nominal.
* The block's grid ends in M8 and M9 straps, which the chip's grid must feed.
  M8 and M9 also cross the monitor keep-out.
* The static drop inside the block is held to 2% of the supply with feed
  points on the M9 straps. The chip's own drop adds to this, so its budget
  must leave the block its 2%.
* The macros' power is estimated at 15.8 mW and the logic at 40 mW at SS.

Keep-out
--------

The south-east 30 x 30 um of the block is kept free of cells and of routing
on M1 to M7 for the chip's thermal and aging monitor. The monitor's own wiring
must come from the south or east edge on M1 to M7, or from above on M8 and
M9 between the power straps.
