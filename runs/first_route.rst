First route through the new stages
==================================

Run R4 was the first to go from the new clock tree through the route and ECO stages as they are now
split: the route stage saves its own database, and the ECO stage reads it, repairs on the extracted
wires, fills the rows and writes the final DEF before extraction. The flow reported 0 router
violations, setup +93.7 ps and hold +14.9 ps. Sign-off's timing checks on that DEF failed twice::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 97 pins over; worst u_table_access.u_slot_gate.u_icg/ENA 0.6079 ns (at most 0.1)
    FAIL  slack        42 of 45 items passed
        fail removal/shift/SS: -0.030145 ns (at least 0), rst_n to u_reset_sync.stage1_q$_DFF_PN0_/RESETN

Everything else passed: setup +109.1 ps and functional hold +14.7 ps (FF), clocks, constraints and
exceptions.

Causes
------

- The tree builder moves each clock gate beside its registers. Its enable, often a single ``xp33``
  gate near the logic that computes it, was then up to 75 um away. No repair of slew ran after the
  tree, so the 97 pins, nearly all clock gate enables and their drivers, kept edges of up to 0.6 ns.
- In shift mode ``rst_n`` is a timed input, and sign-off checks removal at the reset synchronizers'
  own reset pins. The layout mode timed ``rst_n`` as in functional mode, with no hold, so those pins
  never got hold repair. The loss is the same derate split as at the event inputs.
- The committed ECO and route stages reported timing without wires: ``extract_parasitics`` reaches
  the timer only through a SPEF file, so their slacks were those of placement estimates.

Fixes
-----

- ``repair_design`` runs after the tree, on global routes and in the ECO.
- The layout mode gives both resets an early arrival of 0 at the mean clock arrival. Their late side
  keeps the functional bound. Reset timing in the layout mode records the first attempt, which gave
  both sides.
- Each extraction is written to SPEF and read back before timing.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R4
     - R7
   * - pins over the 100 ps slew limit (SS)
     - 97
     - 0
   * - removal in shift mode (SS)
     - -30.1 ps
     - met
   * - worst setup slack
     - +109.1 ps
     - +77.1 ps
   * - worst hold slack
     - -30.1 ps
     - +9.5 ps
