Runs
====

Each run below took the design through ``make`` to the stage named, at the slow corner for setup.
Hold is the worst over the corners that the flow timed: the slow and fast corners up to R12, and the
slow, typical and fast corners from R13 on, where the clock tree and later stages time all three.
Slacks are the flow's own, on placement estimates up to the clock tree stage, on global routes at the route stage and on extracted wires after detailed routing. Overflow is the
global route's, in tracks over the capacity that the layer adjustment leaves, on the gcell edges that
exceed it. No edge exceeds its full capacity in any run. DRC is the router's count after detailed
routing. Cells are placed instances without taps, fill and decap, and area is their cell area. The grade is
the core clock that the run was built for.

.. list-table::
   :header-rows: 1

   * - Run
     - Grade
     - Change
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - R1
     - 805.66 MHz
     - flow as first committed, ``NUM_RULES`` 12
     - ECO
     - +20.5 ps (no wires)
     - 0
     - +15.1 ps (no wires)
     - 542 on 498 edges
     - 0
     - 56,317
     - no log kept
   * - R2
     - 805.66 MHz
     - setup repair of failing paths alone, stitch by clock gate
     - clock tree
     - +6.1 ps
     - 0
     - +15.0 ps
     - not run
     - not run
     - 45,446
     - 6,752 um2 with taps
   * - R3
     - 805.66 MHz
     - LVT clock tree
     - clock tree
     - +58.4 ps
     - 0
     - +15.0 ps
     - not run
     - not run
     - 44,976
     - 6,712 um2 with taps
   * - R4
     - 805.66 MHz
     - route and ECO as separate stages, extraction read by the timer
     - ECO
     - +93.7 ps
     - 0
     - +14.9 ps
     - 353 on 290 edges
     - 0
     - 45,509
     - 6,539 um2
   * - R5
     - 805.66 MHz
     - slew repair after the tree, resets timed on both sides in the layout mode
     - ECO
     - +99.6 ps
     - 0
     - +14.9 ps
     - 828 on 766 edges
     - 0
     - 46,612
     - 6,588 um2
   * - R6
     - 805.66 MHz
     - resets timed on the early side, hold margin 5 ps on global routes
     - ECO
     - +62.9 ps
     - 0
     - +14.0 ps
     - 676 on 608 edges
     - 0
     - 45,593
     - 6,457 um2
   * - R7
     - 805.66 MHz
     - hooks loaded: hold repair to the margin, trunk layer rule
     - ECO
     - +61.7 ps
     - 0
     - +7.4 ps
     - 351 on 299 edges
     - 0
     - 44,724
     - 6,405 um2
   * - R8
     - 805.66 MHz
     - RTL with ``NUM_RULES`` 16, same flow as R7
     - ECO
     - +44.7 ps
     - 0
     - +6.1 ps
     - 505 on 395 edges
     - 0
     - 52,538
     - 6,853 um2
   * - R9
     - 805.66 MHz
     - grid via stacks of six rows
     - ECO
     - +36.5 ps
     - 0
     - +8.4 ps
     - 393 on 354 edges
     - 0
     - 54,542
     - 6,882 um2
   * - R10
     - 805.66 MHz
     - placement repair by sizing and swaps
     - ECO
     - +40.3 ps
     - 0
     - +6.5 ps
     - 253 on 270 edges
     - 0
     - 48,449
     - 6,942 um2
   * - R11
     - 805.66 MHz
     - port buffers, slew repair with the test ports' case analysis lifted
     - ECO
     - +37.1 ps
     - 0
     - +8.0 ps
     - 266 on 270 edges
     - 0
     - 48,544
     - 6,718 um2
   * - R12
     - 805.66 MHz
     - reset bypass through a kept AND gate (RTL), whole sign-off run
     - ECO
     - +71.7 ps
     - 0
     - +7.6 ps
     - 232 on 246 edges
     - 0
     - 48,517
     - 6,926 um2
   * - R13
     - 805.66 MHz
     - hold timed and repaired at the typical corner too, constraints read again after extraction
     - ECO
     - +73.9 ps
     - 0
     - +11.7 ps
     - 242 on 233 edges
     - 0
     - 48,528
     - 6,926 um2
   * - R14
     - 805.66 MHz
     - RTL fix in ``reg_map`` for ``INJECT``, same flow as R13
     - ECO
     - +47.0 ps
     - 0
     - +9.0 ps
     - 165 on 171 edges
     - 0
     - 48,088
     - 6,738 um2
   * - R15
     - 805.66 MHz
     - release run: R14 rebuilt from a clean clone by ``make signoff``
     - ECO
     - +47.0 ps
     - 0
     - +9.0 ps
     - 165 on 171 edges
     - 0
     - 48,088
     - 6,738 um2

   * - R16
     - 805.66 MHz
     - release 1.1 ECO on R15's database, changed nets routed by the flow's incremental route
     - ECO 1.1
     - +47.0 ps
     - 0
     - +9.0 ps
     - not reported
     - 0
     - 48,108
     - 6,740 um2
   * - R17
     - 805.66 MHz
     - R16 with every other wire held as special wiring
     - ECO 1.1
     - +46.7 ps
     - 0
     - +9.2 ps
     - not reported
     - 0
     - 48,108
     - 6,740 um2
   * - R18
     - 805.66 MHz
     - R17 with repair kept to the patch's nets, after the gate-level pass
     - ECO 1.1
     - +46.8 ps
     - 0
     - +9.2 ps
     - not reported
     - 0
     - 48,109
     - 6,740 um2
   * - R20
     - 876.56 MHz
     - release 1.1 synthesized at 1.1408 ns in 1.0's flow and settings
     - ECO
     - +40.3 ps
     - 0
     - +8.9 ps
     - 171 on 222 edges
     - 0
     - 49,857
     - 6,842 um2
   * - R21
     - 876.56 MHz
     - pins copied from 1.0's floorplan, slew margin 15% in the last repair round
     - ECO
     - +67.8 ps
     - 0
     - +11.3 ps
     - 203 on 204 edges
     - 0
     - 50,237
     - 6,951 um2
   * - R22
     - 876.56 MHz
     - release run: R21 rebuilt from a clean clone by ``make signoff``, with releases 1.0 and 1.1
     - ECO
     - +67.8 ps
     - 0
     - +11.3 ps
     - 203 on 204 edges
     - 0
     - 50,237
     - 6,951 um2
   * - R23
     - 876.56 MHz
     - base: spares planned on the first global placement
     - global placement
     - -176.8 ps
     - -18,629.5 ps
     - +11.6 ps
     - not reached
     - not reached
     - 49,501
     - 6,266 um2
   * - R24
     - 876.56 MHz
     - base: spares planned after the buffer trees, logic margin 5.4 um
     - clock tree
     - log not kept
     - log not kept
     - log not kept
     - not reached
     - not reached
     - 51,419
     - 6,983 um2
   * - R25
     - 876.56 MHz
     - base: legalized around the spares, logic margin 8.1 um
     - ECO
     - +38.8 ps (functional)
     - 0 (functional)
     - +6.8 ps
     - 152 on 192 edges
     - 0
     - 51,636
     - 6,990 um2
   * - R26
     - 876.56 MHz
     - base: R25 with the channel straps
     - ECO
     - +32.4 ps (functional)
     - 0 (functional)
     - +7.8 ps
     - 169 on 192 edges
     - 0
     - 52,013
     - 7,024 um2
   * - R27
     - 876.56 MHz
     - base: spares planned on the legal placement, logic margin 18.9 um
     - ECO
     - +38.9 ps (functional)
     - 0 (functional)
     - +9.5 ps
     - 238 on 232 edges
     - 0
     - 51,502
     - 7,168 um2
   * - R28
     - 876.56 MHz
     - release 2.0 with the functional setup view alone
     - ECO
     - +31.9 ps (functional)
     - 0 (functional)
     - +8.8 ps
     - 152 on 171 edges
     - 0
     - 50,341
     - 6,856 um2
   * - R29
     - 876.56 MHz
     - R27 without the channel straps
     - ECO
     - +43.4 ps (functional)
     - 0 (functional)
     - +8.7 ps
     - 200 on 204 edges
     - 0
     - 51,863
     - 7,190 um2
   * - R30
     - 876.56 MHz
     - release run: R27 rebuilt from a clean clone by ``make signoff``, with releases 1.0, 1.1 and 2.0
     - ECO
     - +38.9 ps (functional)
     - 0 (functional)
     - +9.5 ps
     - 238 on 232 edges
     - 0
     - 51,502
     - 7,168 um2
   * - R41
     - 876.56 MHz
     - release run: R27 rebuilt from a clean clone by ``make signoff``, with releases 1.0, 1.1 and 2.0, and the 2.2 fix on it
     - ECO
     - +38.9 ps (functional)
     - 0 (functional)
     - +9.5 ps
     - 238 on 232 edges
     - 0
     - 51,502
     - 7,168 um2
R16 to R18 start from R15's routed database and run the release 1.1 patch stages (``make eco-layout``).
Their global routes are incremental or cover the changed nets alone, and report no overflow. The ECO run
record gives their sign-off results, and R18's whole sign-off run recorded the ECO configuration's
figures into ``signoff.csv``.

R20 and R21 build the 876.56 MHz grade from synthesis with ``make GRADE=28g`` (the grade's run record).
R20's sign-off failed on its pins and one transition, and R21's whole sign-off passed every check but the
record, whose rows a run of the figures' checks with ``--record`` then wrote. R22 is the release run of
release 2.0, which rebuilt R15's and R18's layouts and R21's byte for byte (record of the release runs).

R23 to R29 build the 876.56 MHz base with ``make GRADE=28s``, R28 and R29 with a part of its settings left
out (the base's run record). The base's flow repairs setup with ``scan_en`` held at 0, so its WNS and TNS
are the functional view's; the layout view, which times ``scan_en`` at the core period, reads down to
-249.5 ps there on the test enable of a clock gate, which sign-off times only in shift mode at 10 ns. R27's
whole sign-off passed every check and recorded its figures. R30 is the release run of release 2.1, which
rebuilt R15's, R18's, R21's and R27's layouts byte for byte (record of the release runs).

R31 to R39 start from R27's routed database and run the release 2.2 fix stages (``make eco22-layout``). They
route only the changed nets, with every other wire held, and place no cell, so they have no row above: their
slack, cells and area are R27's within 0.1 ps and unchanged. The fix's run record gives each plan and why it
was refused. R39 is the whole sign-off of the fix (``make eco22-signoff`` with ``--record``), which recorded
its figures into ``signoff.csv``. R40 is the same sign-off under the release bars, which passed. R41 is the
release run of release 2.2, which rebuilt R15's, R18's, R21's and R27's layouts and the fix's R38 layout
byte for byte, and signed off all five under the release bars (record of the release runs).

R1's ECO timed its routed design without wires, because the extraction never reached the timer.
R1's cell area was not printed by the flow of that time, and its log was not kept, so it cannot be given.
R5's clock tree stage ended at -116.8 ps, which the route stage repaired. R1 to R7 ran the RTL with
``NUM_RULES`` at 12, and R8 to R13 the RTL with 16 rules. The whole sign-off run on R12 passed (see the
record of the whole sign-off run). R13 adds the typical corner to the flow's hold repair. R14 runs the same flow on the RTL with the one fix
made after the freeze, which synthesized to 612 fewer cells than the frozen RTL. Sign-off's slack, size,
placement, routing, power, electrical and bench checks on R14 passed with setup +60.2 ps and hold +18.6 (SS),
+10.1 (TT) and +9.0 (FF) ps, and were recorded into ``signoff.csv`` (``signoff run --only ... --record``),
because the new netlist moved the cell area by 2.7%, more than the record check allows (2%). Hold slacks up to
R12 are the flow's worst over the slow and fast corners, and from R13 over all three.

Records
-------

Each run that decided something has a record in this folder:

- Setup repair at the clock tree stage (R1, R2)
- Scan stitch by clock gate (R1, R2)
- Clock buffers and the event input registers (R2, R3)
- First route through the new stages (R4)
- Reset timing in the layout mode (R5)
- Hold repair margins (R6, R7)
- Setup repair on the placement (R9, R10)
- Sign-off checks on the routed design (R7, R8, R10, R11)
- The whole sign-off run (R11, R12)
- Hold at every corner (R12, R13)
- Release 1.1 ECO: firm-wide kill (R16, R17, R18)
- The 876.56 MHz grade (R20, R21)
- The 876.56 MHz base with spare cells (R23 to R29)
- Release 2.2: fail-closed kill as a metal fix (R31 to R40)
- The release runs (R15, R19, R22, R30, R41)

Cells by stage
--------------

R15, from the release run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Buffers
     - Clock buffers
     - Hold buffers
     - SLVT
   * - floorplan (synthesized netlist)
     - 36,438
     - 0
     - 0
     - 0
     - 6.0%
   * - global placement
     - 46,562
     - 10,138
     - 0
     - 0
     - 8.7%
   * - placement
     - 46,562
     - 10,138
     - 0
     - 0
     - 7.1%
   * - clock tree
     - 47,901
     - 11,477
     - 526
     - 723
     - 7.0%
   * - route
     - 48,081
     - 11,657
     - 526
     - 750
     - 7.1%
   * - ECO
     - 48,088
     - 11,664
     - 526
     - 750
     - 7.1%

Most buffers come from the slew repair after global placement, which buffered 7,553 nets against the
100 ps limit at SS on R11. The port buffers were 265 of those at global placement. A trial synthesis without the ``xp33``, ``xp25`` and ``xp2`` drives (on the
``NUM_RULES`` 12 RTL) cut those buffers from 10,016 to 8,655 but added 2,100 cells in synthesis, so
the flow keeps the full cell set.

The layout picture ``layout.png`` is drawn by ``make layout-picture FLOW_DIR=build/eco/flow`` from the
final DEF of the release 1.1 ECO, which R18 and R19 built alike, with layers M3 to M7 shown.

Hand-off views
--------------

``make views`` writes the views to ``build/views`` with a manifest of their checksums and commit, and
``make views-check`` reads them back. The views of the release run R15 and their checks are in the record of
the release run.
