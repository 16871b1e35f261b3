Release 1.1 ECO: firm-wide kill
===============================

The ECO adds ``KILL_ALL`` to the routed database of release 1.0 (R15). Each run
below starts from that database, built by the 1.0 flow at 8 threads, whose
final DEF has the sha256 ``7d771dda...728f54`` of R15. The patch, its
placement and the scan join are the same in every run. What changed between
runs is how the changed nets were routed and what repair could touch.

.. list-table::
   :header-rows: 1

   * - run
     - routing of the changed nets
     - cells added
     - nets rerouted
     - setup (flow, SS)
     - hold (flow, FF)
     - sign-off
   * - R16
     - the flow's incremental global and detailed route
     - 20
     - 87 (35 of them not touched by the change)
     - +47.0 ps
     - +9.0 ps
     - ``frozen``, ``equiv`` and ``rtl`` only: equivalence and RTL pass, the clock tree reports the flop and its gate as added
   * - R17
     - every other wire held as special wiring
     - 20
     - 64
     - +46.7 ps
     - +9.2 ps
     - whole run stopped before DRC: every check run passed but ``electrical``, 104.7 ps at ``load_slew85937/A``
   * - R18
     - held, with the repair kept to the patch's nets
     - 21
     - 58
     - +46.8 ps
     - +9.2 ps
     - SIGNOFF PASS, 29 passed, figures recorded into ``signoff.csv``

Before the patch the start database timed +47.0 ps setup and +9.0 ps hold in
the same session, so the patch moved neither.

Rerouted nets
-------------

In R16 the router took down and rebuilt 35 nets next to the patch whose pins
had not changed. Nothing in the change needs them, and a bound that counted
them would only have recorded the router's habits, so R17 holds them. Every
routed net outside the patch is turned into a special net with its shapes as
special wires in a session of its own, and only the changed nets are routed.
Two new pins were then shut in by held wires on M1 and M2, and one new wire
was left shorted to a held one::

    route_changed: eco_kill_all_killed_term/A shut in, routing again with _00205_ _02096_ net80351 net84104 net88666 net88863
    route_changed: violations against held wires, routing again with _14232_ _15655_
    route_changed: 50 changed nets and 8 over their pins routed in 3 attempts

Those held nets are released and routed again, and no other net moves. The
bound of 64 in the ECO's configuration was set from R17, the first held
route. R18 reroutes 58: the 50 nets with a new or moved pin (21 of them new)
and the 8 that the router named.

Repair
------

R17 failed sign-off's slew check at ``load_slew85937/A`` (104.7 ps at SS).
Its net ``net85920`` is not part of the patch. The ECO's repair had buffered it
together with two other 1.0 nets that sat near the slew limit on the
placement's estimates, and the held wiring of the new buffers then came out
longer than estimated. R18 lets repair buffer only the patch's nets and size
only its cells, so ``net85920`` keeps its 1.0 wiring and its 1.0 slew of
96.7 ps. The patch's nets are repaired to a 20% slew margin, and the finish
stage now fails on any slew or load violator. R18 also starts each OR gate
that drives a rewired register at that register, which keeps the 1.0 nets
that they take over close to their 1.0 length, and uses a NAND3 of size x1
for the write strobe.

Sign-off of R18
---------------

``signoff run signoff/exposure_bank_eco.toml -j 8 --record`` gave SIGNOFF PASS
with 29 checks passed and antenna, rebuilt, levels, faults and record not
applicable. From its report::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 2 changes
    goals | cells_added | pass | 21 (at most 24)
    goals | cells_removed | pass | 0 (at most 0)
    goals | cells_moved | pass | 0 (at most 0)
    goals | nets_rerouted | pass | 58 (at most 64)
    equiv | registers | pass | 7480 of 7480 registers' next states proved equal to the synthesised netlist

.. list-table::
   :header-rows: 1

   * - figure
     - R15 (1.0)
     - R18 (ECO)
   * - setup slack, SS
     - +60.2 ps
     - +60.0 ps
   * - hold slack, SS / TT / FF
     - +18.6 / +10.1 / +9.0 ps
     - +18.6 / +10.1 / +8.7 ps
   * - worst data slew, SS
     - 96.7 ps
     - 96.7 ps
   * - placed cells
     - 48,088
     - 48,109
   * - registers
     - 7,479
     - 7,480
   * - power at SS
     - 42.96 mW
     - 43.08 mW
   * - static IR drop
     - 1.37%
     - 1.37%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

DRC windows
-----------

The deck runs on 125 of the die's 621 windows, drawn by the sign-off
command. ``make eco-drc-windows`` reads the windows that a draw wrote and
checks that they hold every new cell and every rerouted wire of R18, which lie
in 19 windows. The draw of the R18 run covered 16 of them, and left out
windows (5, 13), (8, 14) and (9, 11), with parts of ``net80351``,
``net88666``, ``net88863``, ``net84025`` and ``_14232_``. The DRC group was
then run alone on the same GDS with other seeds, each into a folder of its
own so that the sign-off report stays:

.. list-table::
   :header-rows: 1

   * - draw
     - command
     - windows of the change
     - new
   * - sign-off run
     - ``signoff run signoff/exposure_bank_eco.toml -j 8``
     - 16 of 19
     - 16
   * - seed 1
     - ``signoff run signoff/exposure_bank_eco.toml --only drc --seed 1 -j 8 --out build/signoff/exposure_bank_eco_drc_1``
     - 15 of 19
     - 2
   * - seed 2
     - ``signoff run signoff/exposure_bank_eco.toml --only drc --seed 2 -j 8 --out build/signoff/exposure_bank_eco_drc_2``
     - 17 of 19
     - 0

Each draw found no marker outside the stock rules. After seed 1, window
(8, 14) was still left out. It holds a stretch of the rerouted ``net84025``
(``reset_n & wdata[0]`` into the ``KILL`` words and the new flop) on M5 and
M6 and little else: about 90 route points against 1,590 for the 125th
densest window, counted from the DEF. The draw favours windows that hold many
wires, as its note says (``--seed draws others``) and its source states, so
a window this sparse comes up in few draws, and each draw of the DRC group
alone takes 13.4 minutes at 8 jobs. We stopped after seed 2 and check that
window with the kit's deck instead, on a clip of the ECO's GDS with 3 um of
layout round the window, counting the markers that touch the window::

    stand-in: window (8, 14) checked by the kit's deck on build/checks/eco/drc_stand_in/window_8_14.gds: 318 markers in the window, 0 outside the stock rules
    DRC WINDOWS PASS: 18 windows of the change checked in the sign-off draws, 1 by the kit's deck here, since no draw reached them

The 318 markers are all in the via rules ``V4.M5.AUX.2`` (200),
``V5.M6.AUX.2`` (70) and ``V7.M8.AUX.2`` (48), which the sign-off draws of
the same layout also find and count among the rules that stock blocks
break. ``make eco-drc-windows`` runs seed 1 and this stand-in in
``make signoff``, and ``make eco-drc-windows-fails`` shows the coverage check
refusing a draw of one window and the stand-in refusing a clip with an M3
wire 10 nm wide and an M3 square of 400 nm2 (``M3.W.1``, ``M3.A.1``).

Not checked
-----------

* The windows of the ECO layout away from the change hold 1.0's wiring and
  cells unchanged (frozen check), and were drawn as for 1.0, 125 of 621.
* The stand-in run uses the kit's deck as the sign-off command reads it, but
  not the command's own clip or its tap placement, so its marker count is not
  comparable with a draw's.
* The gate-level pass over the patch was made on R16, after the patch was
  written. Its findings are in the design review (G1 to G11).
