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

The sign-off deck runs on 125 of the die's 621 windows of 10 um, drawn by the
sign-off command, and ``--seed`` draws others. The new cells and rerouted
wires of R18 lie in 19 windows. Besides the draw of R18's sign-off run, we ran
the DRC group alone with seeds 1 to 8 on the same GDS (sha256
``dca86706...e7d21``), each into a folder of its own so that the sign-off
report stays::

    signoff run signoff/exposure_bank_eco.toml --only drc --seed N -j 3 --out build/signoff/exposure_bank_eco_drc_N

Seeds 1 and 2 ran alone at 8 jobs and took 13 to 14 minutes each. Seeds 3 to 8
ran two at a time at 3 jobs, beside layout jobs, and took 27 to 30 minutes
each. ``make eco-drc-seeds`` runs them in that way. Every draw passed, with no
marker outside the rules that stock blocks break:

.. list-table::
   :header-rows: 1

   * - draw
     - DRC
     - stock markers
     - windows of the change reached
     - windows of the change not reached
   * - R18 sign-off run
     - pass
     - 61,820
     - 16 of 19
     - (5, 13), (8, 14), (9, 11)
   * - seed 1
     - pass
     - 63,059
     - 15 of 19
     - (4, 13), (8, 12), (8, 14), (10, 13)
   * - seed 2
     - pass
     - 63,257
     - 17 of 19
     - (6, 15), (8, 14)
   * - seed 3
     - pass
     - 61,265
     - 15 of 19
     - (5, 14), (6, 14), (8, 14), (11, 13)
   * - seed 4
     - pass
     - 59,346
     - 13 of 19
     - (5, 15), (6, 14), (8, 12), (8, 14), (9, 11), (11, 13)
   * - seed 5
     - pass
     - 61,544
     - 16 of 19
     - (6, 14), (8, 14), (9, 11)
   * - seed 6
     - pass
     - 62,757
     - 15 of 19
     - (7, 14), (8, 12), (8, 14), (9, 13)
   * - seed 7
     - pass
     - 62,843
     - 14 of 19
     - (7, 12), (8, 12), (8, 13), (8, 14), (11, 13)
   * - seed 8
     - pass
     - 62,515
     - 16 of 19
     - (5, 14), (8, 13), (8, 14)

Seed 1 reached the two windows that the sign-off draw had left out, (5, 13)
and (9, 11), and no later seed added one. ``make eco-drc-windows`` reads the
nine draw folders and states which draws reached each window of the change::

    (8, 13) at x 78.08 to 87.84, y 124.53 to 134.11: sign-off, seed 1, seed 2, seed 3, seed 4, seed 5, seed 6 (_07400_, _07403_, _07404_ and more)
    (8, 14) at x 78.08 to 87.84, y 134.11 to 143.69: no draw (net84025)
    NOT DRC-CHECKED: window (8, 14) with net84025, in none of the draws (sign-off, seed 1, seed 2, seed 3, seed 4, seed 5, seed 6, seed 7, seed 8)
    DRC WINDOWS: 18 of 19 windows of the change reached, 1 not DRC-checked

Window (8, 14) was therefore not DRC-checked by those draws. It lies over the state SRAM
``u_state_ram0`` and holds no cell, only 1.0's wiring on M4 to M8 and a
stretch of the rerouted ``net84025`` (``reset_n & wdata[0]`` into the ``KILL``
words and the new flop) on M5 and M6: about 90 route points against 1,590
for the 125th densest window, counted from the DEF. The draw favours windows
that hold many wires, so a window this sparse came up in none of the nine
draws. The statement gates nothing, but it fails when it cannot be made: a
draw folder or report that is missing or cannot be read, a draw of another
GDS or DEF, an unparsed line in the lists of the change, or no window of the
change. ``make eco-drc-windows-fails`` shows it refusing a draw whose
``report.json`` was cut short.

Five drawn windows (two of the sign-off draw and one each of seeds 5, 6 and
7) hold too few vias to be placed on the grid, and are counted as reaching
nothing. They lie at the south-east corner, in or beside the monitor
keep-out, with only M8 and M9 power and the nearest tap, and no part of the
change lies there.

In release 1.1 (commit 4274d71), ``make eco-drc-windows`` also ran the kit's
deck itself on a clip of window (8, 14) and judged its markers against the
stock rules. On R18's layout and in R19 it found 318 markers in the window,
all in rules that stock blocks break. That stand-in has been removed, because it
copied a check that the sign-off command makes (design review, Release 1.1
review), and its result is not counted as a DRC check of the window.

Seed 28
~~~~~~~

The release run R41 rebuilt the ECO layout with its final DEF equal to R18's (``ab57c198...``). Its GDS
has another checksum (``f8a957f4...``), and its library header holds the time it was written, so the
statement does not join the earlier nine draws with draws on it. On that GDS we started the DRC group with
seeds 9 to 28, one at a time at 3 jobs, read which windows each draw had written, and stopped every run
whose draw did not hold window (8, 14) before its deck ran. Seeds 9 to 27 did not hold it, and their decks
did not run. Seed 28's draw held it, and its deck ran to the end in 19 minutes and passed::

    PASS  drc          3 of 3 items passed, 1159 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
            note: 58682 markers lie in 15 rules that stock blocks break too, and are not judged

``scripts/drc_windows.py`` on R41's sign-off draw of the ECO layout and seed 28, both on that GDS::

    (8, 14) at x 78.08 to 87.84, y 134.11 to 143.69: seed 28 (net84025)
    (9, 11) at x 87.84 to 97.60, y 105.37 to 114.95: seed 28 (_14232_)
    DRC WINDOWS: every one of the 19 windows of the change reached by a draw (sign-off, seed 28)

Window (8, 14) is therefore DRC-checked, with no violation, on the layout of R18 as R41 rebuilt it. Seed 28
is among the draws of ``make eco-drc-seeds``, and ``make eco-drc-windows`` reads all ten.

Not checked
-----------

* Window (8, 14), with its stretch of ``net84025`` over ``u_state_ram0``, was
  in none of the DRC draws of R18's GDS (R18's sign-off run and seeds 1 to
  8). Seed 28 drew it on R41's rebuild of the same layout (Seed 28 above).
* The windows of the ECO layout away from the change hold 1.0's wiring and
  cells unchanged (frozen check), and were drawn as for 1.0, 125 of 621.
* The gate-level pass over the patch was made on R16, after the patch was
  written. Its findings are in the design review (G1 to G11).
