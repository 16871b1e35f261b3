876.56 MHz grade
================

The grade is release 1.1's RTL (the released RTL with the ECO's RTL patch)
built from synthesis at 1.1408 ns by the same flow as release 1.0, in
``build/28g`` with ``make GRADE=28g``. The constraints are the same file, which
takes the core period from ``CORE_PERIOD_PS`` (1140.8 in the grade's make and
sign-off configuration, 1241.2 when unset). Every run below is at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (flow, SS)
     - hold (flow, worst corner)
     - cells
     - buffers
     - SLVT
     - sign-off
   * - R20
     - release 1.1 synthesized at 1.1408 ns, 1.0's flow and settings
     - +40.3 ps
     - +8.9 ps
     - 49,857
     - 11,555
     - 8.8%
     - setup +47.0 ps and hold +7.9 ps (TT) pass; ``frozen`` fails with 207 pins moved and 176 out of order, ``electrical`` with one pin at 101.5 ps (``load_slew94727/A``)
   * - R21
     - pins copied from the 805.66 MHz floorplan, ECO slew margin 15%
     - +67.8 ps
     - +11.3 ps
     - 50,237
     - 11,935
     - 10.9%
     - every check passes (29) but ``record``, which had no row yet; setup +83.3 ps (SS), hold +17.9, +13.5, +10.6 ps (SS, TT, FF); figures recorded into ``signoff.csv`` by a run of the figures' checks with ``--record``

Synthesis at the new period was the lever that closed the grade. R20 took
1.0's flow and settings unchanged, with only the period moved, and ended
+40.3 ps in the flow and +47.0 ps at sign-off. Synthesized for 1.1408 ns, the
RTL of release 1.1 has 38,439 cells against 37,002 when synthesized for
1.2412 ns (the ECO's reference netlist), and the flow's placement repair meets
the period by sizing and threshold swaps alone. Neither run needed useful skew, an SLVT budget of its own or a new
floorplan. The SLVT share stays at 10.9% of cells against the 28% limit.

Pins
----

In R20 the floorplan placed the pins itself, and since the grade's netlist
differs from 1.0's, ``place_pins`` chose another order inside the same edge
regions::

    fail pins: 207 changes: event_data[0] (was M4 0.0 100.992 0.084 101.016, is M4 0.0 103.2 0.084 103.224), ...
    fail pin_order: 176 changes: clk (was left edge after event_data[29], is left edge after event_data[26]), ...

From R21 the grade's floorplan copies every signal pin's layer, shape and
status from 1.0's floorplan DEF (``pin_reference`` in the grade's settings),
which make builds first, and the floorplan stops if a port has no pin there.
With 1.0's pins the placed slack was +108.9 ps against R20's +64.7 ps, and
the routed slack +67.8 against +40.3 ps. The placement differs throughout, so
we did not trace that gain to particular pins.

Transition
----------

R20's last repair round on extracted wires buffered two nets that were over
the 100 ps limit, and the new buffer on ``net94709`` added a route after the
repair that took ``load_slew94727/A`` from under 95 ps to 107.2 ps in the flow
(101.5 ps at sign-off). The grade's ECO stage now aims 15% under the limit in
place of 5%. In R21 that round added 22 buffers and left no slew or load
violator in the flow's extracted report.

Repair steps
------------

Each row is one repair step of R21, beside the same step of release 1.0 (the
R15 layout, rebuilt at commit 653adf2 with the same figures and final DEF).
Slacks are the flow's, at SS, with the estimates of that stage. Before the
placement's first design repair the nets are unbuffered, so its slack is not
meaningful and is left out.

.. list-table::
   :header-rows: 1

   * - stage and step
     - setup before, after (1.0)
     - setup before, after (grade)
     - buffers after (1.0)
     - buffers after (grade)
     - SLVT before, after (1.0)
     - SLVT before, after (grade)
   * - global placement: port buffers
     - not meaningful
     - not meaningful
     - 263
     - 376
     - 6.0%, 6.6%
     - 6.2%, 6.9%
   * - global placement: design repair
     - not meaningful, -84.6 ps
     - not meaningful, -107.8 ps
     - 10,138
     - 10,537
     - 6.6%, 8.7%
     - 6.9%, 9.1%
   * - placement: setup repair (sizing, pin and threshold swaps)
     - -84.6, +94.4 ps
     - -107.8, +122.4 ps
     - 10,138
     - 10,537
     - 8.7%, 7.1%
     - 9.1%, 10.9%
   * - clock tree: design repair
     - +29.4, +63.4 ps
     - -12.9, -55.4 ps
     - 10,754
     - 11,180
     - 7.1%, 7.1%
     - 10.9%, 10.9%
   * - clock tree: setup repair
     - +63.4, +63.4 ps
     - -55.4, -26.5 ps
     - 10,754
     - 11,205
     - 7.1%, 7.1%
     - 10.9%, 11.0%
   * - clock tree: hold repair
     - +63.4, +22.5 ps
     - -26.5, -26.5 ps
     - 11,477
     - 11,806
     - 7.1%, 7.0%
     - 11.0%, 10.9%
   * - global route: design repair
     - -11.7, -11.7 ps
     - -16.0, -14.2 ps
     - 11,630
     - 11,882
     - 7.0%, 7.1%
     - 10.9%, 10.8%
   * - global route: setup repair
     - -11.7, +33.1 ps
     - -14.2, +39.9 ps
     - 11,651
     - 11,903
     - 7.1%, 7.1%
     - 10.8%, 10.8%
   * - global route: hold repair
     - +33.1, +33.1 ps
     - +39.9, +39.9 ps
     - 11,657
     - 11,913
     - 7.1%, 7.1%
     - 10.8%, 10.8%
   * - ECO on extracted wires: design, setup and hold repair
     - +47.7, +47.7 ps
     - +67.9, +67.9 ps
     - 11,664
     - 11,935
     - 7.1%, 7.1%
     - 10.8%, 10.9%

The clock tree adds 526 buffers in 1.0 and 571 in the grade between placement
and the tree stage's first repair. In the grade the worst setup end from the
tree stage to the global route is the test enable of one clock gate
(``u_table_access.u_symbol_transport_gate.u_icg/SE``), reached from ``scan_en``
through its buffer tree. The flow times ``scan_en`` at the core period in its
layout mode, so that shift paths get hold repair; sign-off holds ``scan_en`` at
0 in the functional mode and times shift at 10 ns, so that end has no sign-off
path at 1.1408 ns. The next end was +77.4 ps at the tree stage.

Buffers at placement
--------------------

Of 1.0's 10,138 buffers at placement, 263 are port buffers and the other 9,875
were added by design repair for the 100 ps transition limit, which the flow
holds 10% under at SS. ``scripts/buffer_roots.py`` traces each repair buffer up
its tree to the cell or port that drives it::

    driver                                      1.0 (R15)   grade (R21)
    gates of the smallest sizes (xp33 to xp67)       5240          5168
    register outputs                                 2386          2616
    gates of size x1 and up                          1203          1273
    scan_en tree                                      607           668
    adder outputs (multiplier)                        337           299
    port buffers                                      263           263
    other input ports                                 102           137
    synthesis buffers                                   0           113
    total                                           10138         10537

Most of them carry the load of a synthesized gate of the smallest drive
strengths (xp33 to xp67). A quarter sit behind register outputs, which are
scan flops by then, and 600 or so form the ``scan_en`` tree to every scan
flop. Synthesis at 1.1408 ns left 113 buffers of its own in the grade's
netlist. The grade's placement has 399 more buffers than 1.0's, for 2,277
more cells in all (48,839 against 46,562).

Sign-off of R21
---------------

The whole sign-off run of R21 passed every check but ``record``, which had no
row for the grade yet, and every own and view check passed on its layout. A
second run of the checks that give the recorded figures wrote them into
``runs/signoff.csv`` with ``--record``::

    PASS  frozen       3 of 3 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 220 s
    PASS  slack        45 of 45 items passed, 225 s
    PASS  ir           2 of 2 items passed, 772 s
    PASS  drc          3 of 3 items passed, 1226 s
    figures: ... power_mw=45.611 period_ns=1.1408 setup_slack_ns=0.08326 hold_slack_ns=0.010645 ...

.. list-table::
   :header-rows: 1

   * - figure
     - R21
     - limit
   * - setup slack, func, SS, TT, FF
     - +83.3, +338.8, +400.8 ps
     - 0 ps
   * - hold slack, func, SS, TT, FF
     - +17.9, +13.5, +10.6 ps
     - 0 ps
   * - clock skew, clock latency at SS
     - 28.3 ps, 293.1 ps
     - none set
   * - worst clock transition
     - 32.0 ps
     - 60 ps
   * - SLVT share
     - 10.9% (5,452 of 50,237 cells)
     - 28%
   * - clock trunk on M6 and M7
     - 99.6% ``clk``, 99.8% ``reg_clk``
     - 90%
   * - static IR drop
     - 1.93% (12.2 mV)
     - 2%
   * - power at SS
     - 45.61 mW
     - none set
   * - placed cells, registers
     - 50,237, 7,480
     - about 50,000
   * - wire length
     - 507,569 um
     - none set

The IR drop is 1.93% against 1.37% for the release 1.1 layout, with 2.5 mW
more power at SS (45.61 against 43.08 mW, of which the SRAMs take 40.97 and
39.05 mW, the locked 15.8 mW estimate on top of their Liberty power). In both
layouts the worst drop is in the top row along the north edge, between the
macros of the north row, 24 um beyond the last row of feed points. In R21 it is at a
clock buffer and a gate at x = 185 um (``clkbuf_7_15_0_clk``, 12.2 mV on
``VSS``), and in release 1.1 at a leaf clock buffer at x = 232 um (8.6 mV).
The grade passes with 0.07 points to spare, which we did not try to widen.
