Reset timing in the layout mode
===============================

To give the reset synchronizers' reset pins hold repair, run R5 timed ``rst_n`` and ``reg_rst_n`` in
the layout mode as shift mode does, with input delays on both sides. The clock tree stage then
ended short of setup for the first time::

    cts: worst setup slack -116.8 ps, TNS -1178.7 ps
    u_price_ram1.u_macro/wd_in[38] (fakeram7_2048x39) 1191.20 1307.99 -116.79 (VIOLATED)

and the route stage added 1,337 hold buffers, most of them the padding that Hold repair margins
describes.

Cause
-----

The reset reaches the table write data through the initialization sweep. That path is bounded by
``set_max_delay -ignore_clock_latency`` of one period, which leaves out clock latency, but a late
input delay counts from the reference register's clock arrival, so the bound lost the 350 ps of
latency. Synthesis reads the layout mode as well, so each change here also gave a different
netlist: 33,468 cells in R5 and 33,192 in R7, against 33,450 before.

Fix
---

The layout mode now gives the resets an early arrival alone (``set_input_delay -min 0``), which brings
the removal checks at the synchronizers into hold repair and leaves the late side to the bound. R6
and R7 ran with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (both sides)
     - R7 (early side only)
   * - setup slack after the clock tree stage
     - -116.8 ps
     - +58.7 ps
   * - placed cells after the ECO
     - 46,612
     - 44,724
   * - removal at the reset synchronizers (sign-off, shift, SS)
     - not run
     - met
