Integration notes
=================

``exposure_bank`` is a flat ASAP7 block of 263.52 x 220.32 um with its ten
SRAM macros inside and 48,088 placed cells. These notes give what the chip
team needs to place it, feed it and time it. The port behaviour is in the
Exposure bank interface. Figures come from the release run R15 unless another
run is named. R15 rebuilt commit ff97ae7 from a clean clone with
``make signoff`` and passed the whole sign-off run with the release bars,
every own check and every view check. Its layout is that of R14.

Release 1.1
-----------

Release 1.1 adds the firm-wide kill register ``KILL_ALL`` at 0x0210 (Exposure
bank interface, Firm-wide kill). Software written for 1.0 must not write
0x0210, which was an unmapped address in 1.0. The block was changed by a
functional ECO on the routed 1.0 layout, and its sign-off holds pins, pin
order, outline, the place of every 1.0 cell and the clock tree to 1.0's, with
the new flop and its clock gate as the only new sinks. What the chip team
takes from 1.0 therefore still holds for 1.1: the outline and pins, the
supply grid and feed points, the clock insertion delay, the port budgets and
the derates. The differences are:

* 21 cells more (48,109 placed), among them one register (7,480), and 58
  nets routed again, all inside the block
* scan chain 4 holds 492 flops and no longer inverts (Scan and test)
* the views, written by ``make eco-build`` to ``build/eco/views`` from the
  ECO layout, with the same files as below

The view checks of R19 passed on the views of release 1.1.
Figures in the rest of these notes are 1.0's from R15 unless 1.1 is named.
The ECO's own sign-off moved setup by 0.2 ps and FF hold by 0.3 ps against
R15, and its power at SS is 43.08 mW, 0.13 mW above R15's, with the same
macro estimate added (ECO run record).

Release 2.0: the 876.56 MHz grade
---------------------------------

Release 2.0 is a second grade of release 1.1 for chips whose lanes run at
28.05 Gb/s. ``clk`` runs at 876.56 MHz (1.1408 ns), ``reg_clk`` stays at
100 MHz, and the function, register map and software rules are release 1.1's.
The grade is a new layout from synthesis, built by ``make GRADE=28g`` into
``build/28g`` and its views by ``make GRADE=28g views`` into
``build/28g/views``, with the same files as below. Its outline, pins, pin
order, pin shapes, keep-out, supply straps and feed points equal 1.0's, so
either grade fits the same place in the chip. The port budgets are the same in
ps, which at the shorter period leaves the chip less of each cycle on its side
of the ports.

Figures for this grade come from its sign-off run R21 and its view checks,
which the release run R22 repeated on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 876.56 MHz (R21)
     - 805.66 MHz (R15, release 1.1 from R19)
   * - ``clk`` mean arrival, SS, TT, FF
     - 293.1, 218.4, 172.3 ps
     - 281.8, 212.4, 169.4 ps
   * - ``reg_clk`` mean arrival, SS, TT, FF
     - 179.5, 136.2, 109.3 ps
     - 133.8, 99.5, 78.3 ps
   * - skew over all registers, port registers from the mean, SS
     - 28.3 ps, 16.0 ps
     - 28.8 ps, 13.8 ps
   * - setup, hold slack (SS, TT, FF)
     - +83.3 ps, +17.9, +13.5, +10.6 ps
     - +60.2 ps, +18.6, +10.1, +9.0 ps
   * - placed cells, registers
     - 50,237, 7,480
     - 48,088, 7,479 (48,109, 7,480 in 1.1)
   * - power at SS, static IR drop
     - 45.61 mW, 1.93%
     - 42.96 mW, 1.37% (43.08 mW, 1.37% in 1.1)

The grade's scan chains were stitched afresh: chains 0 to 14 on ``clk`` hold
490 or 491 flops, chains 2, 4, 5, 6, 8, 10, 12 and 14 shift out the
complement of what was shifted in, and chain 15 on ``reg_clk`` holds 118
(``make GRADE=28g scan-shift``). Test patterns of either 805.66 MHz release do
not fit it.

In a parent that holds the grade's Liberty models alone, with the budgets of
the standalone constraints, every port met setup and hold at SS and FF and
read within 5 ps of the block's own timing. The tightest were
``event_ready`` setup at 210.3 ps and ``reg_wdata`` hold at 52.8 ps at SS, and
``scan_in`` hold at 21.3 ps at FF.

Release 2.1: the base with spare cells
--------------------------------------

Release 2.1 is the 876.56 MHz grade laid out again as the base of the chip's
next tape-out, with 1,064 spare cells in 56 clusters for later metal-only
fixes. Function, clocks, outline, pins, pin order, pin shapes, keep-out, feed
points and budgets are release 2.0's, so it takes the same place in the chip.
``make GRADE=28s`` builds it into ``build/28s`` and ``make GRADE=28s views``
writes its views, with the same files as below and the spare map
``exposure_bank_spares.csv``. Figures come from its sign-off run R27, which
the release run R30 repeated on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (R27)
     - 2.0 (R21)
   * - setup, hold slack (SS, TT, FF)
     - +54.0 ps, +17.2, +10.7, +6.2 ps
     - +83.3 ps, +17.9, +13.5, +10.6 ps
   * - placed cells, of which spares
     - 51,502, 1,064
     - 50,237, none
   * - power at SS, static IR drop
     - 45.93 mW, 1.36%
     - 45.61 mW, 1.93%

The spare map gives each spare's instance, cell, lower-left corner in um,
orientation and cluster. Every logic cell of the base has a whole cluster
within 30 um (28.7 um at most), and every register a spare flop of its own
clock domain within 30 um (26.7 um on ``clk``, 24.6 um on ``reg_clk``). A
metal fix works with them as follows:

- A spare gate's inputs are on its cluster's tie cell (``spare_cNN_tie_0``,
  a TIELO) and its output is open. The fix cuts an input off the tie net and
  wires it to its new source, and wires the output to its loads. The tie net
  itself is the constant 0 of a fix, and ``spare_cNN_tiehi_0`` gives a 1.
- A spare flop has D on the tie net, its clock on a leaf of its domain's
  tree, and SE, SI and QN in a scan chain, ahead of the nearest flop of its
  domain. The fix moves D and takes QN to the new loads. QN stays in the
  chain, so the chain keeps its length and its inversion.
- The spare clock gate has its clock on a leaf of the ``clk`` tree and ENA
  and SE on the tie net, so its output is low. A fix that gates spare flops
  moves their clock pins to its GCLK and lifts ENA to the new enable and SE to
  the nearest ``scan_en`` net.
- Sign-off's ``[frozen]`` ``base_layers`` item then compares the fixed layout
  with the base's final DEF: the same cells in the same places, fill too.

The base's scan chains hold the spare flops: chains 0 to 14 on ``clk`` hold 490 to 577 flops and chain 15 on ``reg_clk`` 123
(``make GRADE=28s scan-shift``). Chain 4 (577) and chain 5 (512) are the
longest, because the spare flops join ahead of flops on the domain's own
clock net, which lie mostly there. Chains 2, 4, 6, 8, 10, 12, 14 and 15 shift
out the complement of what was shifted in. Test patterns of
release 2.0 do not fit it.

Release 2.2: the fail-closed kill as a metal fix
------------------------------------------------

Release 2.2 is the base of release 2.1 with one functional change made in
metal and vias alone: ``KILL_ALL`` fails closed (interface note, Fail-closed
kill). Every cell of the base keeps its master and place, fill included, so
the chip's base layers stay as made. ``make eco22-build`` builds it into
``build/eco22`` from the base's final database and writes its views to
``build/eco22/views``, with the same files as the base's and the mask list
``exposure_bank_masks.csv``. The fix changes the masks of M2 to M6 and V1 to
V5 (``eco22/masks.csv``). Pins, outline, budgets and feed points are the
base's. Release 2.2 is commit ce57e3d, and figures come from its release run
R41, which repeated those of the fix's first sign-off run R39.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 (R41)
     - 2.1 (R30)
   * - setup, hold slack (SS, TT, FF)
     - +54.0 ps, +18.4, +10.7, +6.2 ps
     - +54.0 ps, +17.2, +10.7, +6.2 ps
   * - placed cells, of which spares, used
     - 51,502, 1,064, 14
     - 51,502, 1,064, none
   * - power at SS, static IR drop
     - 46.02 mW, 1.36%
     - 45.93 mW, 1.36%

Software of release 2.2 starts the block as follows:

1. Reset the core, and wait for ``event_ready`` at the end of the sweep.
2. Load limits and prices.
3. Write 0 to ``KILL_ALL``. Until then every new order gets reason 20.

Software must let every register request complete before it resets the
core, because a write that the core completed before the reset is made again
after the sweep (interface note, Resets). A write of 0 to ``KILL_ALL`` made
that way releases the kill with no write after the reset.

After an uncorrectable read, ``KILL_ALL`` reads 3 and new orders get reason
20. Software reads ``ERROR_CAPTURE``, repairs or reloads the row, and then
writes 0. For a position set, whose capture names no way, software rewrites
both ways from its own record of the positions on that set. A row left
poisoned sets the kill again at its next read.

A part of release 2.2 reads 1 from ``KILL_ALL`` after a core reset, and a
part of release 2.1 or earlier reads 0, so software can tell them apart
before it writes the register.

The fix takes 14 spares: 12 in cluster ``c17`` and an inverter pair in
``c48``. The spare map of the fixed layout (``eco22/spares.csv``, and
``exposure_bank_spares.csv`` in the views) marks each used spare with what it
serves and the rest ``free``. A later fix should note that:

- The spare tie high of a cluster has no connection in the base, so sign-off's
  ``[frozen]`` check counts it as an added cell once it drives a net. Tie an
  unneeded gate input to another input of the same gate or to the cluster's
  tie low instead.
- The base's decode and register-port gates near x = 80 um, y = 130 um are
  weak and lie 13 um or more from the nearest cluster. A tap there read over
  100 ps of slew, so the fix took the address select from an existing buffer
  instead.
- ``make eco22-spare-reach`` gives the reach of the free spares on the fixed
  layout.

In capture mode, ``kill_all_q``, ``rdata_hold_q[1]`` and the spare flop
``spare_c17_flop_1`` now capture the new logic, so the expected values of
those three flops in the base's test patterns must be renewed. Scan shift and
the chains are the base's.

Hand-off views
--------------

``make views`` writes the views to ``build/views``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``exposure_bank.gds``
     - layout with the single top cell ``exposure_bank``
   * - ``exposure_bank.lef``
     - abstract with pins, supply straps and obstructions
   * - ``exposure_bank.v``
     - routed netlist without taps, fill and decap cells
   * - ``exposure_bank_func_slow.sdc`` and five more
     - standalone constraints, one file for each mode and corner
   * - ``exposure_bank_slow.lib``, ``exposure_bank_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``exposure_bank_slow.spef``, ``exposure_bank_fast.spef``
     - parasitics of the routed block
   * - ``manifest.txt``
     - the commit and the SHA-256 of each view

Each model session extracts the routed block again with the kit's single set
of RC rules, so the two SPEF files carry the same parasitics. In R15 they
differ in one resistance, by 0.0001 ohm. The view checks of R15 found the
netlist byte for byte the file that sign-off's gate-level simulation read, and
the GDS the file that its DRC and LVS read. That DRC ran on 125 of the die's
621 windows, and the LVS traced metal and vias to the cells' pins without
extracting devices, because the kit has no LVS deck. The kit has no layout for
the SRAMs either, so the GDS holds ``fakeram_256x128``, ``fakeram7_256x256``
and ``fakeram7_2048x39`` as empty cells, and the chip's merge must fill them.

``make views-check`` reads every view back after the whole sign-off run, and
``make views-check-fails`` shows that each of those checks refuses a broken
copy. Both passed in R15.

Outline and pins
----------------

The outline is 263.52 x 220.32 um (58,058.7 um2) with its origin at the lower
left corner. Every signal pin is a single rectangle on the die edge. The pins
on M4 and M5 are 0.024 x 0.084 um and ``clk`` is 0.32 x 0.16 um. The span
gives where a bus lies along its edge, in um from the south-west corner, as
the abstract of R15 has it.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - layer
     - edge
     - span
   * - ``clk``
     - in
     - 1
     - M6
     - west
     - 110.08 to 110.24
   * - ``rst_n``
     - in
     - 1
     - M4
     - west
     - 96.10 to 96.12
   * - ``event_valid``
     - in
     - 1
     - M4
     - west
     - 96.19 to 96.22
   * - ``event_data``
     - in
     - 128
     - M4
     - west
     - 95.62 to 108.12
   * - ``event_ready``
     - out
     - 1
     - M4
     - west
     - 112.22 to 112.25
   * - ``verdict_valid``
     - out
     - 1
     - M4
     - west
     - 141.89 to 141.91
   * - ``verdict_data``
     - out
     - 16
     - M4
     - west
     - 114.72 to 151.90
   * - ``reg_clk``
     - in
     - 1
     - M5
     - north
     - 63.36 to 63.38
   * - ``reg_rst_n``
     - in
     - 1
     - M5
     - north
     - 63.46 to 63.48
   * - ``reg_req``
     - in
     - 1
     - M5
     - north
     - 63.55 to 63.58
   * - ``reg_write``
     - in
     - 1
     - M5
     - north
     - 59.62 to 59.64
   * - ``reg_addr``
     - in
     - 16
     - M5
     - north
     - 62.30 to 67.70
   * - ``reg_wdata``
     - in
     - 32
     - M5
     - north
     - 59.71 to 63.29
   * - ``reg_ack``
     - out
     - 1
     - M5
     - north
     - 65.28 to 65.30
   * - ``reg_rdata``
     - out
     - 32
     - M5
     - north
     - 63.65 to 66.74
   * - ``scan_in``
     - in
     - 16
     - M5
     - south
     - 4.99 to 6.46
   * - ``scan_out``
     - out
     - 16
     - M5
     - south
     - 66.24 to 67.70
   * - ``scan_en``
     - in
     - 1
     - M5
     - south
     - 66.14 to 66.17
   * - ``test_mode``
     - in
     - 1
     - M5
     - south
     - 65.09 to 65.11
   * - ``VDD``, ``VSS``
     - inout
     - 1
     - M9, M8
     - all
     - see Power

The abstract obstructs each macro on M1 to M4 and the monitor keep-out on M1
to M7. Elsewhere it covers M1 in a few large rectangles over the rows and
gives the block's wires on M2 to M7 shape by shape rather than as one
blockage, so a router may pass over the block on free tracks of M2 to M7
unless the chip adds a blockage of its own.

Clocks
------

``clk`` runs at 805.66 MHz (1.2412 ns) and ``reg_clk`` at 100 MHz. They are
asynchronous, and the block synchronizes every crossing itself. In ``shift``
mode both run at 10 ns. The root buffer of the block's tree is placed beside
the ``clk`` pin, so the chip's clock net should end at the pin on M6 or M7.

The insertion delay below is the mean clock arrival at the block's registers,
from the clock pin driven by ``BUFx4_ASAP7_75t_R``, as sign-off measured it
in R15.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 281.8 ps
     - 212.4 ps
     - 169.4 ps
   * - ``reg_clk``
     - 133.8 ps
     - 99.5 ps
     - 78.3 ps

The port budgets count from this mean arrival. The chip must therefore clock
the registers that drive the block's inputs and capture its outputs at the
block's insertion delay, at each corner. Any offset between those registers
and the block's mean comes straight out of the budget, out of setup in one
direction and out of hold in the other. The block holds its own port
registers within 13.8 ps of its mean at every corner (``clk`` at SS is the
worst), and the skew over all its registers is 28.8 ps at SS.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - left to the chip
     - left to the block
   * - ``event_valid``, ``event_data``
     - ``clk``
     - 500 ps after the mean arrival
     - 741 ps
   * - ``event_ready``, ``verdict_valid``, ``verdict_data``
     - ``clk``
     - 560 ps before the next mean arrival
     - 681 ps
   * - ``reg_`` ports
     - ``reg_clk``
     - 5 ns each way
     - 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``, or ``reg_clk`` for chain 15
     - 40% of the period
     - 60% of the period

The block assumes inputs driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded
by 10 fF. Every port is registered inside the block, so no port path passes
through an SRAM.

Hold
~~~~

The flow times and repairs hold at the slow, typical and fast corners, to a
margin of 15 ps on placement estimates at the clock tree stage and of 6 ps at
the route and ECO stages. Those two stages keep 1 ps more than a plain 5 ps,
because sign-off picks the port budgets' reference register at each corner
alone while the flow picks one for all three, and on R12 that moved port hold
slacks by up to 1 ps.

.. list-table:: Worst hold slack (R15)
   :header-rows: 1

   * - corner
     - flow, after the ECO
     - sign-off
   * - SS
     - +16.7 ps
     - +18.6 ps
   * - TT
     - +10.5 ps
     - +10.1 ps
   * - FF
     - +9.0 ps
     - +9.0 ps

The worst paths at TT and FF run from ``scan_in`` into scan flops. A flat
parent session can read hold inside the block a few ps lower than the block
alone, because the driver, the load and the register nearest the mean arrival
change there. The block keeps at least 9.0 ps at every corner for that.

Timing models
-------------

Each model is written in a session of its own, with one corner loaded,
because with both loaded the fast model would take the slow clock-to-output.
The models come from a copy of the constraints without ``set_driving_cell``.
The timing-model writer counts a driving cell on the clock port into every
arc (about 25 ps on R12's views), and the parent adds its own clock buffer in
front of the pin once more. The outputs would then arrive that much late, and
hold at the parent's capturing registers would read that much better than in
flat timing.

The models' clock-to-output arcs carry no derate, while their setup and hold
arcs at the inputs already hold the block's own derates. The parent must
therefore derate the model's cell delays as it derates its own cells (11%
late and 5% early at SS, 5% either way at FF) and must apply no cell-check
derate to it. Timed without that derate at SS, R12's slow model read the
latest outputs 36 to 63 ps early and the earliest ones 17 to 29 ps late, so
both setup and hold at the parent came out optimistic.

We timed each model in a parent that holds the block alone, with every port
wired to a parent port, driven and loaded as above, clocked at the block's
periods and derated as above. The routed block was timed from the hand-off
netlist and SPEF, with the block's own constraints, against the same port
delays. Both count the
budgets from the block's mean clock arrival as the block session measured it
(``clk`` 280.9 ps at SS and 168.0 ps at FF, ``reg_clk`` 131.1 ps and 75.8 ps).
The table comes from the view check of R15 and gives the worst slack and the
latest clock-to-output of each group, in ps, for the routed block and for the
parent.

.. list-table::
   :header-rows: 1

   * - ports
     - corner
     - setup, block
     - setup, parent
     - hold, block
     - hold, parent
     - output, block
     - output, parent
   * - event inputs
     - SS
     - 450.2
     - 450.7
     - 78.3
     - 78.3
     -
     -
   * - register inputs
     - SS
     - 4669.7
     - 4670.2
     - 43.0
     - 43.0
     -
     -
   * - scan inputs
     - SS
     - 391.1
     - 391.6
     - 53.6
     - 53.9
     -
     -
   * - event and verdict outputs
     - SS
     - 363.4
     - 361.1
     - 80.8
     - 81.2
     - 561.7
     - 564.1
   * - register outputs
     - SS
     - 4577.3
     - 4575.6
     - 198.2
     - 198.7
     - 516.9
     - 518.5
   * - scan outputs
     - SS
     - 226.8
     - 223.9
     - 174.0
     - 174.2
     - 761.8
     - 764.7
   * - event inputs
     - FF
     - 572.3
     - 572.5
     - 31.4
     - 31.6
     -
     -
   * - register inputs
     - FF
     - 4816.3
     - 4816.6
     - 19.3
     - 19.4
     -
     -
   * - scan inputs
     - FF
     - 560.2
     - 560.4
     - 21.7
     - 21.9
     -
     -
   * - event and verdict outputs
     - FF
     - 519.5
     - 519.3
     - 44.1
     - 44.3
     - 292.7
     - 292.9
   * - register outputs
     - FF
     - 4789.9
     - 4789.7
     - 92.8
     - 93.0
     - 248.9
     - 249.2
   * - scan outputs
     - FF
     - 489.8
     - 489.7
     - 88.1
     - 88.3
     - 385.9
     - 386.0

Port by port, the model reads setup and hold at most 0.6 ps better than the
routed block. Its latest outputs are never earlier and at most 4.5 ps later
(``scan_out[10]`` at SS), which takes as much off setup at the parent. The
check fails when a model reads more than 2 ps better, when a budgeted port
has no arc, or when a budget is missed at the parent. The resets,
``scan_en`` and ``test_mode`` are left out, since the resets are bounded
rather than budgeted and the test inputs are held by case analysis in the
functional mode.

Constraints
-----------

The constraints are handed off as six plain SDC files, one for each mode
(``func``, ``shift``) and corner (``slow``, ``typical``, ``fast``), named
``exposure_bank_<mode>_<corner>.sdc``. Each file stands alone. It gives every
value as a number, sets no variable and sources nothing, so a timer can read
it without the sign-off installation. Times are in ps and loads in fF, the
units of the kit's Liberty files. ``make views`` writes the files from the
block's own constraints, and the first line of each names the script that
wrote it.

Every file carries the grade's rules:

* cell delays 11% late and 5% early at the slow and typical corners, 5% either
  way at the fast corner, and the SRAMs 16% late (10% at the fast corner) and
  10% early, with nets 5% either way
* setup uncertainty 37 ps and hold uncertainty 8 ps
* 100 ps transition on data and 60 ps on clock paths
* the port budgets of the table above in ``func``, and 40% of the 10 ns period
  on every port but the clocks in ``shift``
* each direction between ``clk`` and ``reg_clk`` bounded by one functional
  core period (1,241.2 ps) regardless of clock latency, with no hold check
* in ``func``, each reset bounded by the same period from its port, with no
  hold check

Each exception has its reason in a comment above it. The clocks are
propagated, as the block is routed.

The port budgets count from the mean clock arrival at the block's registers.
Each file names the clock pin of the register nearest that mean as the
reference of its port delays (``-reference_pin``). In a parent, a budget
therefore counts from the clock arrival at that register, wherever the
parent's clock tree puts it. The register was picked on the hand-off netlist
and SPEF at the file's corner, and it differs between corners and modes. For
R15's layout the files name these registers (the mean arrival in brackets):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``clk``
     - ``reg_clk``
   * - ``func``
     - SS
     - ``u_table_access.slot_stage[28]$_DFF_P_`` (280.9 ps)
     - ``u_reg_port.reg_rdata_q[22]$_DFF_P_`` (131.1 ps)
   * - ``func``
     - TT
     - ``u_reg_map.g_price_stage[0].stage_q[17]$_DFF_P_`` (211.2 ps)
     - ``u_reg_port.response_q$_DFF_P_`` (96.9 ps)
   * - ``func``
     - FF
     - ``u_table_access.position_write_set[7]$_DFF_P_`` (168.0 ps)
     - ``u_reg_port.read_data_q[13]$_DFF_P_`` (75.8 ps)
   * - ``shift``
     - SS
     - ``u_table_access.read_control[2]$_DFF_P_`` (278.0 ps)
     - ``u_reg_port.request_q$_DFF_P_`` (129.0 ps)
   * - ``shift``
     - TT
     - ``u_exposure_core.u_merge.verdict_data[8]$_DFF_P_`` (209.4 ps)
     - ``u_reg_port.request_q$_DFF_P_`` (96.4 ps)
   * - ``shift``
     - FF
     - ``u_exposure_core.u_merge.verdict_data[6]$_DFF_P_`` (167.0 ps)
     - ``u_reg_port.request_q$_DFF_P_`` (75.9 ps)

Sign-off measures the mean on its own extraction, and in R15 it picked other
``clk`` registers at SS and TT (``u_table_access.state_capture[81]$_DFF_P_``
at SS). On the hand-off netlist and SPEF the clock reaches those registers
1.3 ps (SS) and 0.4 ps (TT) from the mean, so the budgets move by no more
than that between the two choices.

The block's own file, ``constraints/exposure_bank.sdc``, is the one that
sign-off and the layout flow read. It selects the mode and corner through Tcl
variables and measures the mean arrival with the SDC procedures that the
sign-off command installs, so it is not part of the hand-off.

``make views-sdc`` reads each standalone file back in OpenSTA with the
hand-off netlist and the SPEF of its corner. The typical corner uses the slow
SPEF, because the kit has a single set of RC rules. The check holds each file
to the limits and the grade's rules, then times it against the block's own
file, read with those procedures, in the same way. The port delays with their
reference pins, the worst setup and hold slack, the setup and hold slack of
every port and the constraints that the timer writes back must all be the
same, to 0.001 ps. A line that is not a constraint, such as a ``source`` or
an ``if``, fails the check as well. ``make views-sdc-fails`` shows the check
refusing a copy without the SRAM derate, a copy with the event input budget
at 600 ps instead of 500 ps, the constraints as the timer writes them back,
which have lost their reasons, and the block's own file, which sources the
procedures. On R15's views the standalone files and the block's own file gave
the same figures:

.. list-table:: Worst slack on the hand-off views of R15, in ps
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - SS
     - 47.135
     - 17.217
   * - ``func``
     - TT
     - 382.055
     - 10.580
   * - ``func``
     - FF
     - 502.795
     - 8.729
   * - ``shift``
     - SS
     - 1052.171
     - 29.529
   * - ``shift``
     - TT
     - 1119.735
     - 12.453
   * - ``shift``
     - FF
     - 1157.628
     - 13.128

These are OpenSTA's figures with the kit's Liberty files. Sign-off's own
(+60.2 ps setup and +18.6 ps hold at SS) differ because it times its own
extraction of the database, with copies of the kit's sequential cell
libraries in which the clock gates' arcs carry no ``when`` condition.

In a flat parent session the block's derates, case analysis and exceptions
still apply to its instance, while its port budgets give way to the parent's
own paths.

Power
-----

The supplies are ``VDD`` and ``VSS`` at 0.63 V at SS. The block's grid ends in
M8 and M9 straps 1.6 um wide, which are its supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - ``VDD`` straps
     - ``VSS`` straps
   * - M9
     - north to south, full height
     - 12, at x = 10.36 + 21.6 k um
     - 12, at x = 6.76 + 21.6 k um
   * - M8
     - east to west, pins at the west and east edges
     - 10, at y = 10.36 + 21.6 k um
     - 10, at y = 6.76 + 21.6 k um

Each position is the strap's west or south edge, with k counting from 0. M8
and M9 cross the monitor keep-out.

In R15 the static IR drop was run with source points on every M9 strap, at
the strap's centre line and at y = 27.54, 82.62, 137.70 and 192.78 um, 48
points for each rail. The block's own drop was 1.37% (8.64 mV) on ``VDD`` and
1.36% (8.59 mV) on ``VSS``, of the 2% per rail (12.6 mV at 0.63 V). The
chip's grid, from its bumps down to these points, may therefore add at most
0.63% (4.0 mV).

The power below is sign-off's power check in R15. It ran the testbench's
sustained workload (``test=workload``, 17.2 us with ``clk`` at 1.242 ns) on
the routed netlist with its extracted parasitics, in ``func`` at SS, and took
the activity of all 175,629 pins from that run. Its report gives these lines:

.. code-block:: none

   "total": "42.96 mW on the run test=workload, mode func, corner SS"
   "power_mw": 42.957210363913575
   "internal_power_mw": 23.811538773155007
   "switching_power_mw": 1.6246100555430927
   "leakage_power_mw": 1.7210623113453312
   "clock_power_mw": 1.0948889168567177
   "sequential_power_mw": 1.3851625092939912
   "combinational_power_mw": 1.442840461592561
   "macro_power_mw": 39.034318476170306

Internal, switching and leakage power add up to 27.157 mW, which is what the
Liberty views give for every instance (the check's table of instances sums to
the same). The total is 15.800 mW higher. That is exactly the estimated macro
power of the locked limits (1.2 mW for each of the four 256x128 macros,
2.0 mW for each of the four 256x256 and 1.5 mW for each of the two 2048x39)
summed over the ten macros. The command's help describes that setting
(``[power] macro_mw``) as "added to each instance of this macro". Sign-off
therefore adds the estimate on top of the SRAMs' own Liberty power, and each
macro counts both. The power that the IR drop check spreads over the
instances holds the same sum, 3.52 to 4.31 mW for each macro.

.. list-table:: Power at SS on the sustained workload (R15), in mW
   :header-rows: 1

   * - part
     - dynamic (Liberty)
     - leakage (Liberty)
     - macro estimate
     - total
   * - ten SRAM macros
     - 21.945
     - 1.289
     - 15.800
     - 39.034
   * - clock tree (615 buffers and clock gates)
     - 1.060
     - 0.035
     -
     - 1.095
   * - registers
     - 1.330
     - 0.055
     -
     - 1.385
   * - other cells
     - 1.101
     - 0.342
     -
     - 1.443
   * - block
     - 25.436
     - 1.721
     - 15.800
     - 42.957

Each macro takes 2.30 to 2.38 mW from its Liberty view, nearly all of it
internal power, and 0.129 mW of that is leakage. The static IR drop above was
computed at the full 42.96 mW, so it counts the SRAMs twice as well. If the limits' figures were meant as each macro's whole power, the
block takes 19.72 mW (3.92 mW of cells without the SRAMs' Liberty power, plus
15.80 mW). The reports do not say which was meant.

The reports leave these out:

* how the 15.8 mW estimate divides into dynamic and leakage power, and what
  activity it assumes, since the command adds it as a fixed figure whatever
  the workload
* power at TT and FF and in ``shift``, because the check runs at SS in
  ``func`` alone
* glitch power, because the activity comes from a simulation without cell
  delays
* corner views of the SRAMs, which have a typical Liberty view only

Every SRAM figure above is therefore an estimate.

Monitor keep-out
----------------

The south-east corner from x = 233.52 to 263.52 um and y = 0 to 30 um belongs
to the chip's thermal and aging monitor. In R15 the block has no cells there
and no wires on M1 to M7, its abstract obstructs M1 to M7 there, and none of
its pins lies within it. The chip must place nothing there and route nothing
on M1 to M7 across it. The monitor's own wiring comes from the south or east
edge on M1 to M7, or from above on M8 and M9 between the straps.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each asserts at
once and is released through a two-flop synchronizer in its own domain. The
two can be released in either order.

* While ``rst_n`` is low, and for the first two rising edges of ``clk`` after
  it rises, no event is taken and no verdict is given.
* The core reset then starts the initialization sweep, which writes zero rows
  into all ten macros and takes 2,048 cycles (2.54 us at 805.66 MHz, 2.34 us at 876.56 MHz) with
  ``event_ready`` low. An event offered before ``event_ready`` rises is
  answered with reason 17 and touches no table.
* A register request made while either domain is in reset, or during the
  sweep, is acknowledged once both domains are out of reset and the sweep is
  done.
* ``reg_rst_n`` alone abandons a register request in flight and leaves the
  events alone.

The assertion of each reset must reach its whole domain within one core
period of the port, which the constraints bound regardless of clock latency.
The models turn that bound into a setup arc on each reset.

Scan and test
-------------

``scan_en`` and ``test_mode`` must be held low in operation. In ``shift``
mode both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.
``test_mode`` also bypasses the reset synchronizers, so that the tester drives
the resets directly. The clock gates take ``scan_en`` as their test enable.

.. list-table:: Scan chains (R15, stitched after global placement)
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 14
     - ``clk``
     - 490 or 491
   * - 15
     - ``reg_clk``
     - 118

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The reset synchronizers
are the only flops outside the chains. In R15, chains 2, 3, 4, 7, 9, 12 and 14
shift out the complement of what was shifted in, since an odd number of
inversions lies along them. The stitch can change this with any new layout,
so test patterns must come from the handed-off netlist.

In release 1.1 ``u_reg_map.kill_all_q`` sits in chain 4 between
``u_reg_port.core_addr_q[10]`` and ``u_reg_port.core_addr_q[12]``. Chain 4
then holds 492 flops and shifts out what was shifted in, and every other chain
is as in 1.0 (``make scan-shift`` on the ECO netlist).

Estimates
---------

The SRAMs have typical Liberty views only, which the constraints derate in
place of corner views. Every path into or out of an SRAM, the power and the IR
drop therefore rest on typical-only views and estimated macro power, and are
estimates. The port arcs of the models do not pass through an SRAM.
