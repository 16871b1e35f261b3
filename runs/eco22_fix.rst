Release 2.2: fail-closed kill as a metal fix
============================================

The fix makes ``KILL_ALL`` fail closed on the routed base of release 2.1 in
metal and vias alone (specification, Release 2.2). Every run below starts from
a copy of the base's final database, rebuilt at 8 threads with its final DEF
equal to R27's (``7f130d1d...``), and runs ``make eco22-layout``: the fix stage
connects the plan's spares (``eco22/fix.tcl`` with ``eco22/settings.tcl``),
the changed nets are routed in a session of their own with every other wire
held as special wiring, and the finish stage checks the spliced layout and
fails on any router violation or any slew or load violation on the flow's
extraction. Each plan was judged there, before any sign-off run.

Plans
-----

.. list-table::
   :header-rows: 1

   * - run
     - plan
     - nets changed
     - result
   * - R31
     - cluster ``c17`` alone, taps on ``capture_valid`` (QN of an ``SDFHx1``), ``_12243_`` and ``_11920_``, bit 1's clock gate as a hold term in D
     - 17
     - finish refused: 175.3 ps of slew on ``capture_valid`` QN (37 um of new wire), 147.1 ps on ``_12243_`` (``NAND3xp33``), 108.1 ps on ``_11920_``
   * - R32
     - R31 with the ``c48`` inverter pair as a repeater of ``capture_valid``, and the read select from the decode's three buffers
     - 23
     - finish refused: 151.4 ps on ``net91800`` (``HB1xp67``)
   * - R33
     - R32 with the select rebuilt from the address flops
     - 32
     - finish refused: 114.8, 106.1 and 100.1 ps on address bits 11, 10 and 8 (``SDFHx1``, 10 to 14 um to ``c17``)
   * - R34
     - the select carried west by the base's enable gate ``_43772_`` and its buffer, the enable rebuilt in ``c17``
     - 25
     - stopped: the router left 3 M2 end-of-line violations between two changed nets at the pins of ``spare_c17_oai22_0``, and further calls did not clear them
   * - R35
     - R34 with the enable in the OAI22 and bit 1's D in the OAI21
     - 25
     - stopped: one M2 spacing violation between a changed net and the tie at the same OAI22
   * - R36
     - R35 with the enable made by ``aoi21_0`` and ``nand3_0``
     - 25
     - finish refused: 103.4 ps at the clock gate's ENA (``NAND3xp33``, 13 um)
   * - R37
     - R36 with the enable made by ``and5_0`` and driven by ``inv_1`` (``INVx2``)
     - 26
     - finish passed. Trial sign-off (``frozen``, ``equiv``): ``equiv`` passed, ``frozen`` failed on V5 and M6, then on M1 (new vias V1) and counted one added cell
   * - R38
     - R37 without the spare tie high: unneeded inputs share a net with another input, ``_43772_`` takes the tie low
     - 25
     - finish passed, ``frozen`` passed with no cell added
   * - R39
     - R38, whole sign-off with ``--record`` (``make eco22-signoff``)
     - 25
     - see below

No spare lies within 13 um of the address decode and register-port logic near
(80, 130) um, and its gates and flops are the weakest of the design's
(``NAND3xp33``, ``NOR4xp75``, ``HB1xp67``, ``SDFHx1``). Any wire from them to
``c17`` broke the 100 ps limit, so R34 took the select from the one strong
driver in that area that the change may take over: the buffer that carried
the gate enable west to the clock gate in the base. The enable is then made
in ``c17``.

R34 and R35 were stopped because the router could not clear the pins of the
OAI22, whose A1 and A2 pins and the tie's wiring crowd one M2 track. The
routing script was given a further call that goes on from the last wires when
the violations lie between routed nets alone. It did not clear them in four
calls, and the plan moved off the OAI22.

The fix's corner of the die, with the wires of the 25 changed nets by layer,
the 14 used spares and the base cells on those nets (``make eco22-picture``,
written by ``scripts/fix_picture.py``):

.. image:: fix_eco22.svg

Masks and frozen layers
-----------------------

R37's GDS differed from the base's on M6 and V5, outside the first plan,
because every changed net is routed again whole, and five of them
(``net92413``, ``_12533_``, ``net94997``, ``net91049``, ``net94989``) had
wires on M6 in the base. Sign-off's ``frozen`` check named the five vias
``VIA56`` that went with them. The plan now lists M6 and V5 with that cause.
Keeping the base wiring of those nets and routing only new branches was not
tried. ``frozen`` also counts the new vias V1 on M1, although the M1 mask is
unchanged (the vias land inside the cells' M1 pins), so M1 is not among the
frozen layers.

R37 counted one added cell although both DEFs hold the same 144,799 cells in
the same places. The one cell that changed from no connection at all to a
connected one was the spare tie high, so R38 uses none.

.. list-table::
   :header-rows: 1

   * - figure (``frozen``)
     - R37
     - R38
   * - cells added, removed, moved, resized
     - 1, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 26
     - 25
   * - layers failed
     - V5, M6, then M1
     - none (V0, V6 to V9, M7 to M9, Pad frozen)

The mask list of R38 (``make eco22-mask-list``, committed as
``eco22/masks.csv``):

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - differing shapes
     - area (um2)
   * - M2
     - 20/0
     - 557
     - 2.38
   * - V1
     - 21/0
     - 95
     - 0.031
   * - V2
     - 25/0
     - 289
     - 0.094
   * - M3
     - 30/0
     - 668
     - 2.08
   * - V3
     - 35/0
     - 156
     - 0.067
   * - M4
     - 40/0
     - 319
     - 3.85
   * - V4
     - 45/0
     - 70
     - 0.040
   * - M5
     - 50/0
     - 153
     - 0.97
   * - V5
     - 55/0
     - 18
     - 0.014
   * - M6
     - 60/0
     - 27
     - 2.25

Rerouted nets
-------------

The 25 nets whose pins changed are routed again, and the router routed no
held net again (``released_nets.txt`` is empty), so ``nets_rerouted`` is
bounded at 25. They are 10 base nets (``_02078_``, ``_07425_``, ``_12243_``,
``_12533_``, ``net91049``, ``net91081``, ``net92413``, ``net92825``,
``net94989`` and ``net94997``) and 15 spare nets: the outputs of the 12 spare
gates, the spare flop's QN (in a scan chain in the base) and the ties of
``c17`` and ``c48``. The first held trial route, R31's, changed 17 nets and
also routed no held net again.

Sign-off
--------

R39 ran ``make eco22-signoff`` with ``SIGNOFF_FLAGS=--record`` on the files of
commit 699be37: the fix's layout from R38 (final DEF sha256 ``84b3c9e4...``,
GDS ``a2b92f2b...``), its mask list and views, the whole sign-off and every
own and view check on the fixed layout::

    PASS  frozen       13 of 13 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  gatesim      22 of 22 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1920 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS exposure_bank_28s_eco: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable in a run that records, so R39 wrote the fix's
rows of ``signoff.csv``. R40 then ran the whole sign-off on the same layout
with ``--release`` and 12 jobs (``build/signoff/eco22-release-trial``, files of
commit 536e777, whose flow and configuration are 699be37's)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exposure_bank_28s_eco: 31 passed; not applicable: antenna, levels, faults

The release run R41 (record of the release runs) rebuilt all five products
from a clean clone of commit ce57e3d, with the fix's final DEF equal to R38's,
and repeated this sign-off under the release bars, its 18 recorded figures
passing against R39's (``record``). Every own check passed on the fixed
layout in R39 and again in R41: trunk share, SLVT share, floorplan (with the base's floorplan), scan
shift through every chain, four-state, grade rules, the view checks and each
view check's refusal of its bad copy, the paths of the fix and the reach of
the free spares.

.. list-table::
   :header-rows: 1

   * - figure
     - base (R27)
     - fix (R39)
   * - setup slack, SS
     - +54.0 ps
     - +54.0 ps
   * - hold slack, SS, TT, FF
     - +17.2, +10.7, +6.2 ps
     - +18.4, +10.7, +6.2 ps
   * - worst data slew, clock slew
     - 83.7, 33.8 ps
     - 83.7, 33.8 ps
   * - placed cells, cell area
     - 51,502, 7,168 um2
     - 51,502, 7,168 um2
   * - wire length
     - 521,759 um
     - 521,898 um
   * - power at SS
     - 45.93 mW
     - 46.02 mW
   * - static IR drop
     - 1.36% (8.56 mV)
     - 1.36% (8.56 mV)
   * - trunk share, SLVT share
     - 99.7% and 99.8%, 11.0%
     - 99.7% and 99.8%, 11.0%
   * - scan chains
     - 490 to 577 on ``clk``, 123 on ``reg_clk``
     - the same

The fix's paths
---------------

``make eco22-paths`` times the worst setup and hold path through each net of
the fix and each net whose pins changed, at the slow, typical and fast
corners with the grade's derates (setup with ``scan_en`` at 0, hold with it
free), on the flow's own extraction of the final database, and fails below
the ECO margins of 5 ps setup and 6 ps hold. Every path passed. Wire lengths
are those of the final DEF.

.. list-table::
   :header-rows: 1

   * - net
     - wire (um)
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
   * - ``spare_c48_inv_1_y`` (``!capture_valid``, repeated)
     - 47.9
     - 652.4, 793.9, 888.0
     - 149.3, 100.2, 75.4
   * - ``spare_c17_and3_0_y`` (``enable_keep``)
     - 2.1
     - 652.4, 793.9, 883.9
     - 149.3, 100.2, 75.4
   * - ``spare_c17_nand2_0_y`` (bit 0 D)
     - 11.2
     - 742.7, 856.6, 920.8
     - 82.8, 58.0, 44.3
   * - ``spare_c17_aoi21_0_y`` (``write_select_n``)
     - 0.9
     - 492.2, 683.2, 811.3
     - 246.4, 169.4, 126.0
   * - ``spare_c17_inv_1_y`` (clock gate enable)
     - 12.8
     - 492.2, 683.2, 811.3
     - 159.2, 106.3, 79.4
   * - ``spare_c17_xnor2_0_y`` (``error_next_n``)
     - 1.7
     - 745.6, 848.4, 915.1
     - 148.1, 100.2, 75.4
   * - ``spare_c17_oai21_0_y`` (bit 1 D)
     - 1.8
     - 514.6, 699.7, 821.0
     - 99.0, 63.6, 41.5
   * - ``spare_c17_flop_1_qn`` (bit 1, and the scan path to ``ack_q``)
     - 4.9
     - 822.1, 913.8, 974.6
     - 81.5, 51.1, 31.3
   * - ``spare_c17_and4_0_y`` (bit 1 read term)
     - 0.4
     - 578.9, 744.4, 852.8
     - 99.5, 63.0, 46.3
   * - ``spare_c17_or2_0_y`` (``rdata_hold_q[1]`` D)
     - 3.8
     - 211.5, 483.0, 660.0
     - 99.5, 63.0, 46.3
   * - ``net94997`` (the select, from ``load_slew95013``)
     - 21.0
     - 531.0, 714.1, 832.9
     - 212.0, 142.7, 108.3
   * - ``net94989`` (``write_start``, tapped)
     - 36.1
     - 184.7, 480.3, 669.7
     - 258.7, 178.2, 136.2
   * - ``net91049`` (``!write``, tapped)
     - 47.0
     - 230.0, 506.4, 683.3
     - 93.2, 56.5, 37.6
   * - ``_02078_`` (``!wdata[0]``, tapped)
     - 38.7
     - 274.9, 516.7, 672.8
     - 82.8, 58.0, 40.3
   * - ``net92413`` (lost bit 0's D)
     - 67.4
     - 561.0, 718.6, 822.5
     - 249.3, 172.7, 130.8

The least margin is 31.3 ps of hold at FF, on the scan path from the spare
flop into ``u_reg_port.ack_q``, which is the base's path, and 184.7 ps of
setup at SS on ``net94989``, a base path into a staging register's clock
gate that the new load lengthened. The other tapped nets (``_07425_``,
``_12243_``, ``_12533_``, ``net91081``, ``net92825``) are in
``build/eco22/flow/reports/fix_paths.csv``, all with more margin. Sign-off's
worst hold paths are the base's, from ``scan_in[15]`` at FF (+6.2 ps) and
``scan_in[12]`` at SS (+18.4 ps, +17.2 ps in R27), away from the fix.

The reroute lengthened some base nets, whose wires now reach ``c17``:
``_02078_`` from 19.9 to 38.7 um, ``net91049`` from 44.7 to 47.0 um,
``net94989`` from 28.9 to 36.1 um and ``net91081`` from 13.4 to 23.0 um.
The power rose by 0.09 mW.

Reach of the free spares
------------------------

``make eco22-spare-reach`` measures the 1,050 free spares of the fixed
layout, with the spare map's used spares left out. It is a figure for the
next fix, not a bar. Every logic cell still has a whole free cluster within
28.7 um (``c35``, as in the base), and each type within 27.3 to 28.9 um. The
inverter moved most: the cells of the decode near (88, 129) um now reach the
free inverters of ``c06`` at 28.9 um. Registers reach a free spare flop of
``clk`` within 26.7 um and of ``reg_clk`` within 24.6 um.

Releases 1.0 and 1.1 rebuilt
----------------------------

The fix changed the 1.1 ECO's routing and finish scripts. With them, and
with 1.0's flow stages from global placement on redone by make, release 1.0's
final DEF again has the sha256 ``7d771dda...`` of R15 and the 1.1 ECO's final
DEF ``ab57c198...`` of R18 (``make eco-layout`` at 8 threads, which routed 50
changed and 8 released nets in 3 attempts, as R18 did).

DRC windows of the fix
----------------------

The sign-off draw favours windows with many wires, and a fix touches few, so
the fix's GDS was also drawn with seeds 1 to 8, each run alone with
``--only drc`` into a folder of its own (``make eco22-drc-seeds``).
``make eco22-drc-windows`` then states which draws reached each of the 12
windows of 10 um that hold a used spare or a wire of a changed net. Every
draw passed with no violation, and every one of the 12 windows was reached,
by five to nine of the nine draws::

    12 windows of the change, from 14 new cells and 25 rerouted nets
      (4, 13) at x 39.04 to 48.80, y 124.53 to 134.11: sign-off, seed 2, seed 4, seed 5, seed 6, seed 7 (net92413)
      (5, 13) at x 48.80 to 58.56, y 124.53 to 134.11: seed 1, seed 2, seed 3, seed 5, seed 6, seed 7, seed 8 (net92413, spare_c17_inv_1_y)
      (8, 12) at x 78.08 to 87.84, y 114.95 to 124.53: sign-off, seed 2, seed 3, seed 4, seed 5, seed 8 (_02078_, net92413, spare_c48_inv_1_y)
    DRC WINDOWS: every one of the 12 windows of the change reached by a draw (sign-off, seed 1, seed 2, seed 3, seed 4, seed 5, seed 6, seed 7, seed 8)

No window of the fix is left without a DRC draw. The other windows of the
fixed layout hold the base's wiring unchanged, which the base's own sign-off
drew as its command draws them. The seeds ran beside CI and each other, at
two to four jobs, in 37 to 47 minutes each.
