Sign-off checks on the routed design
====================================

We ran the sign-off command's timing, layout and decks groups, one at a time and each on its own
(``--only timing``, ``--only layout``, ``--only decks``, with ``-j 8``), on the final DEF and GDS of the
runs below. No whole sign-off run was made, so the function, logic and project checks are not covered
here.

R7 (12 rules)
-------------

Timing and layout passed. Setup was +77.1 ps and hold +9.5 ps (FF), 15 ps and 2 ps better than the
flow's own extraction. The layout group counted 44,724 placed cells, as the flow did, and 0 router
violations, with an IR drop of 1.29% against the 2% limit.

R8 (16 rules): grid via stacks
------------------------------

LVS passed. DRC failed on one rule that stock blocks do not break::

    fail rule/M6.W.2: 213 of 'Max. vertical width of M6 : 640nm' at (132.06, 115.56) in exposure_bank,
    (132.25, 119.16) in exposure_bank, (132.25, 97.56) in exposure_bank and 210 more

Every marker lay on an M5 strap under an M8 strap of the mesh. The M5 to M8 via stacks filled the
0.12 x 1.6 um crossing with 20 rows of cuts, which left M6 pads 1.57 um tall. The stacks now keep
to six rows (``-max_rows`` in the power grid script). R9 onward passed DRC, and the IR drop stayed at
1.28% in R10.

R10: slews behind test_mode and a port without a buffer
-------------------------------------------------------

Decks and layout passed. Timing failed in the electrical check::

    fail slew/func/SS: 3 pins over; worst _41856_/B1 0.1155 ns (at most 0.1), _38786_/Y 0.1155 ns
    fail port_buffers: 1 ports meet logic with no buffer or pad between: event_valid

- ``_38786_`` is an ``INVxp33`` on the ``test_mode`` net. Case analysis holds ``test_mode`` in every
  mode, and the layout tool then gives the nets behind it no slew and leaves them out of the slew
  repair, while sign-off still holds them to 100 ps. Each slew repair now lifts the case analysis of
  the test ports while it runs, and reads the constraints again after. The flow then saw the same
  three pins at 119 ps.
- No step put a buffer on the input ports. Earlier runs passed only because the slew or hold repair
  happened to buffer every port. ``buffer_ports`` now runs before the first slew repair, and adds
  265 buffers, which also take some of the hold delay at the event inputs.

R11: the flow as it stands
--------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figures
   * - decks
     - PASS (drc, lvs)
     - 0 DRC markers beyond the stock rules, on 125 of 621 windows
   * - timing
     - PASS (all eight checks)
     - setup +51.2 ps (func, SS), hold +6.9 ps (FF, both modes), clock skew 26.9 ps, port registers
       15.5 ps from the mean, clock slew 32.1 ps, latency 298 ps
   * - layout
     - PASS (placement, grid, macros, power, ir, routing); antenna N/A
     - 48,544 placed cells, 0 router violations, IR drop 1.37% (limit 2%), power 42.9 mW with the
       macros' stated power, utilization 59.6% by sign-off's count

The DRC deck samples windows of the die, so the other 496 windows were not checked. The SRAM macros
are black boxes in both decks, and their timing rests on typical-only views with a wider derate, so
paths to and from them are estimates. Antenna rules do not exist for the kit, and the check is N/A.
