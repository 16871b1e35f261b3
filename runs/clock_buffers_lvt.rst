Clock buffers and the event input registers
===========================================

After the stitch change (R2), 129 of the ends below 0 ps hold at the clock tree stage were the event
input registers, short by up to 96 ps, and most of the rest were ends just under the margin.
Run R3 built the trees from LVT buffers instead of RVT.

Cause
-----

The port budget counts from the clock arrival of a reference register at the mean. For hold, that
register's clock is taken early (0.95) and the input register's late (1.11 at SS), and the two have
no common path to credit, so the check loses about 16% of the clock latency however close the input
register is to the mean. In R3 the input registers sat at the mean already (mid latency 333 ps
against a mean of 329 ps at SS)::

    0.00  297.81 ^ u_exposure_core...margin_q[11]$_DFF_P_/CLK   (reference, early)
    0.49  358.89 ^ u_event_intake.input_data[5]$_DFF_P_/CLK     (capture, late)
  -13.46  353.44   library hold time

Clocking them earlier than the mean would trade hold buffers against the port skew that sign-off
allows at port registers. The loss scales with the latency, so we shortened the tree instead.

Fix
---

The root and tree buffers are ``BUFx24``, ``BUFx8``, ``BUFx12f`` and ``BUFx4`` of the LVT flavour. The
clock gates themselves are sized by the repair as before. The input registers keep their clock gate
and need two delay cells each (``HB3xp67`` and ``HB2xp67``), about 97 ps at SS.

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree stage
     - R2 (RVT tree)
     - R3 (LVT tree)
   * - clk latency
     - 370 to 401 ps
     - 321 to 337 ps
   * - clk skew by the tree builder
     - 30.9 ps
     - 16.9 ps
   * - ends under the 15 ps hold margin
     - 802
     - 334
   * - hold buffers inserted
     - 1,024
     - 548
   * - worst setup slack
     - +6.1 ps
     - +58.4 ps

The SLVT share is unaffected (the tree has no SLVT cells). Sign-off on the routed R7 design measured
24.5 ps between the port registers and the mean arrival.
