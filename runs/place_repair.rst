Setup repair on the placement
=============================

With 16 rules the design leaves global placement 271 ps short of the clock, against 84 ps at 12 rules.
In run R9 the placement stage's setup repair then added 6,400 cells. By its own log, sizing alone had
met the clock (+84.8 ps, 27,456 cells resized, no buffer) before it went on to remove 3,171 buffers,
insert 9,485 and rebuild 837 cones of logic, ending at +95.5 ps.

Cause
-----

On a placement the layout tool's repair goes on after the ends meet their margin, buffering and
rebuilding logic for slack. The repair of failing paths alone, which serves from the clock tree on,
is too weak this far from the clock and left the stage at -285 ps.

Fix
---

The placement repair keeps to sizing, pin swaps and threshold swaps, through the hooks file. Both
variants were tried on R9's global placement before the stage was changed:

.. list-table::
   :header-rows: 1

   * - Placement repair
     - WNS after
     - Cells after
     - Cell area
     - SLVT
   * - all moves (R9)
     - +85.0 ps
     - 53,308
     - 6,730 um2
     - 8.8%
   * - failing paths alone
     - -285.0 ps
     - 46,889
     - 6,060 um2
     - 8.7%
   * - sizing and swaps (R10)
     - +90.5 ps
     - 46,889
     - 6,779 um2
     - 10.0%

.. list-table::
   :header-rows: 1

   * - Figure after the ECO
     - R9
     - R10
   * - worst setup slack
     - +36.5 ps
     - +40.3 ps
   * - worst hold slack
     - +8.4 ps
     - +6.5 ps
   * - placed cells
     - 54,542
     - 48,449
   * - cell area
     - 6,882 um2
     - 6,942 um2
   * - global route overflow (adjusted capacity)
     - 393 tracks on 354 edges
     - 253 tracks on 270 edges
