Setup repair at the clock tree stage
====================================

Run R2 took the placed design through the clock tree with a changed setup repair. Run R1, the flow as
first committed, had 43 ends failing setup by up to 12.5 ps once the tree was built, and its repair
rewrote most of the design to mend them: it resized 24,617 cells, removed 720 buffers and inserted
6,483. The repair's own log, among the tool's log excerpts in ``tools/``, gives the cause.

Cause
-----

Before detailed routing the layout tool sizes every cell of the design for slack and area whenever
any end fails, so 43 ends changed about half of the cells. The same tool has a mode that
changes only the cells of failing paths.

Fix
---

Every setup repair from the clock tree on (clock tree, global route and ECO stages) runs in that
mode, through the hooks file in ``tools/``. The placement stage, which starts far from the clock,
has a repair of its own (see Setup repair on the placement).

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree stage
     - R1
     - R2
   * - resized cells
     - 24,617
     - 120
   * - buffers added by setup repair
     - 6,483
     - 0
   * - worst setup slack
     - +18.0 ps
     - +6.1 ps
   * - cell and tap area after the stage
     - 6,861 um2
     - 6,752 um2

R2 also carried the new scan stitch, so its hold figures are recorded under Scan stitch by clock
gate.
