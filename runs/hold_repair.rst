Hold repair margins
===================

Run R6 lowered the hold margin on global routes from 15 ps to 5 ps, because there the timing of hold
came within about 1 ps of the extracted wires. The route stage still added 782 hold buffers. It
found 79 ends under the margin and none below 0 ps (the worst at +0.2 ps, on
``u_event_intake.input_data[102]``), and left the worst at +12.2 ps, well past the margin. The 782
buffers were spread over about 400 ends: 283 on the event inputs, the rest on the hazard window,
the update stage and the table access registers.

Cause
-----

- The layout tool's hold repair pads ends that already meet the margin, and aims the ends under it
  past the margin. Options of its own turn both off.
- Those options were meant to be given in the hooks file, but the flow sourced that file from
  within a procedure of the ``flow`` namespace, so its procedures landed in ``::flow::hooks`` and
  were never called. The trunk routing rule in the same file had not been applied either. The
  trunk still reached 93% on M6 and M7 in R4 from its non-default rule alone.

Fix
---

The hooks file names its procedures in full (``::hooks::``). Hold repair goes through a hook that
repairs only the ends under the margin, and to the margin. Setup repair from the clock tree on goes
through a hook as well (see Setup repair at the clock tree stage). The margins are 15 ps at the clock tree stage,
which covers the routing of the tree, and 5 ps on global routes and in the ECO. An experiment from
R6's clock tree database, stopped after hold repair on global routes, compared the settings:

.. list-table::
   :header-rows: 1

   * - Hold repair on global routes
     - buffers
     - worst hold after
   * - margin 5 ps, padding and aim past it (R6)
     - 782
     - +12.2 ps
   * - margin 2 ps, to the margin
     - 49
     - +2.4 ps
   * - margin just under 0
     - 0
     - +0.2 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - hold buffers, clock tree / route / ECO
     - 530 / 807 / 31
     - 464 / 19 / 0
   * - placed cells after the ECO
     - 45,593
     - 44,724
   * - worst hold, flow (ECO)
     - +14.0 ps
     - +7.4 ps
   * - worst hold, sign-off
     - not run
     - +9.5 ps (FF)
   * - clock trunk on M6 and M7
     - not run
     - 99.8%
