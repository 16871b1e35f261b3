Exposure bank specification
===========================

The exposure bank keeps, for each of 512 accounts, the open notional, the
buying power used and the net position in each traded symbol, and checks every
new order against the account's limits before the gateway releases it. It takes
one decoded order event every two cycles of the 805.66 MHz core clock (403
million events per second) and answers each with a 16-bit verdict seven cycles
later. It is one flat block, ``exposure_bank``, on ASAP7, with ten SRAM macros
and about 50,000 placed instances, closed under the long-life grade's rules. A
second grade of release 1.1's design runs at 876.56 MHz (Release 2.0: the
876.56 MHz grade).

What is seen at the ports, the event and verdict formats, the update and rule
tables and the register map are in the interface note. This document gives the
structure behind them and the reasons for it.

Block diagram
-------------

.. code-block:: text

   event_* --> input --> intake --> index ---> read ---> correct --> forward --> check --> verdict --> verdict_*
               reg      (hash,     (arbiter,  (capture  (SEC-DED)   and add     (rules,    (encode)
                         decode)    kill)      regs)                 (window)    commit)        |
                                      |           ^                      ^          |           |
                                      v           |                      |          v           v
                               state, limits, positions SRAMs <----------+------ window <--- write-back
                               symbol SRAMs (read one cycle early)

   reg_* <--> handshake (reg_clk) <--> synchronizers <--> register map (clk)

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - work
   * - intake
     - ``event_intake``
     - input and intake registers, field decode, malformed checks, set hash, repair slot choice
   * - table access
     - ``table_access``
     - slot arbiters, write-back scheduling, initialization sweep, error injection, capture registers
   * - multiplier
     - ``notional_multiplier``
     - 32 x 24 product in two stages, 40-bit fit flag
   * - SEC-DED
     - ``secded_encode``, ``secded_decode``
     - (128,120) code, also shortened to (78,70) for symbol rows
   * - hazard window
     - ``hazard_window``
     - last three committed rows of each row kind, forward select
   * - update
     - ``exposure_update``
     - way match and choice, adds, range checks, margins
   * - rules
     - ``rule_unit``
     - one compare and its reject counter, ``NUM_RULES`` instances
   * - verdict
     - ``verdict_merge``
     - reason merge, commit select, way freeing, verdict register
   * - register port
     - ``reg_port``, ``reg_map``
     - four-phase handshake across the crossing, registers, counters, kill bits, staging
   * - wrappers
     - ``sram_256x128``, ``sram_256x256``, ``sram_2048x39``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - macros, clock gates and synchronizers

Pipeline
--------

An event is sampled into the input register at edge 0. Each row below is one
cycle, and its result is registered at the edge of the same number.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - input
     - event sampled from the port
   * - 1
     - intake
     - fields decoded, malformed checks, set hash; the symbol SRAMs take their read address from the input register
   * - 2
     - index
     - bank arbitration and repair slot; the state, limit and position SRAMs take their read addresses; kill bit, multiplier stage 1; symbol row captured beside its macros
   * - 3
     - read
     - read data into capture registers beside the macros, multiplier stage 2; symbol row moved west
   * - 4
     - correct
     - SEC-DED correction of every row, symbol row included; product ready
   * - 5
     - forward and add
     - forward select from the window, way compares and choice on the forwarded word, 40-bit and 32-bit adds, range checks, limit and band margins
   * - 6
     - check
     - rule compares, reason merge, commit select, way freeing; the commit enters the window
   * - 7
     - verdict
     - verdict register drives the ports; SEC-DED encode of the committed rows
   * - 8
     - write-back
     - committed rows written to the SRAMs, or at edge 9 when a read holds the port

The verdict therefore leaves seven cycles after the event, five cycles inside
the 12-cycle bound. One spare cycle is spent on the intake register before the
reads, which gives the register port one cycle of look-ahead for repair
commands (see Repair slots). The symbol row is read one cycle earlier than the
other tables, straight from the input register, which gives its long path
from the north-east corner a transport register without moving its use.
Neither lies between a read and the forward select, so the time that a row is
stale is unchanged and three window entries still suffice.

The loop that sets the clock is the forward and check stages (edges 5 and 6).
An event two cycles behind an event on the same row reaches the forward stage in the cycle after the first event's
commit, so forward select, way choice, add, compare, reason merge and commit
select must fit two cycles, with the select and add in the first. The check
stage compares against margins (limit minus increment) prepared in the forward
stage, so no add follows the forward select there. Margins, results and compares are
sign-extended to 42 bits, so none wraps.

Events that touch tables
~~~~~~~~~~~~~~~~~~~~~~~~

An event sampled while the tables are ready, at least two cycles after the
event before it and not malformed by its fields, reads its account state row,
its limit row, its position set and its symbol row, and writes back its state
row and position set whatever its verdict. The committed row is the updated
row when the event is accepted and the forwarded old row when it is rejected,
so a rejected event never writes stale data. An event answered not ready,
malformed by its fields, or sampled one cycle after another touches no table
and commits nothing. A fill or cancel whose product does not fit 40
bits is found only once the product is ready, so it reads and writes back its
rows unchanged.

The window forwards whenever a row matches one of its entries, whether or not
the entry's write-back has landed, so a read always returns the value of the
last three commits when the row is among them, and the SRAM word otherwise.

Tables
------

.. list-table::
   :header-rows: 1

   * - table
     - macros
     - word
     - address
   * - account state
     - ``u_state_ram0``, ``u_state_ram1`` (``fakeram_256x128``)
     - 120 data + 8 check
     - bank = account[0], word = account[8:1]
   * - account limits
     - ``u_limit_ram0``, ``u_limit_ram1`` (``fakeram_256x128``)
     - 120 data + 8 check
     - as account state
   * - position sets
     - ``u_position_ram0`` to ``u_position_ram3`` (``fakeram7_256x256``)
     - two ways of 120 data + 8 check, way 1 in bits 255:128
     - bank = set[1:0], word = set[9:2]
   * - symbol rows
     - ``u_price_ram0`` (codeword bits 38:0), ``u_price_ram1`` (bits 77:39) (``fakeram7_2048x39``)
     - 70 data + 8 check
     - word = symbol

In each codeword the data occupy the low bits and the eight check bits the top
bits (bits 127:120 of a 128-bit word, bits 77:70 of a symbol row).

Row layouts
~~~~~~~~~~~

.. list-table:: Account state row
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - open notional, unsigned
   * - 79:40
     - buying power used, two's complement
   * - 95:80
     - open order count, unsigned
   * - 119:96
     - zero

.. list-table:: Position way
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 9:1
     - account
   * - 20:10
     - symbol
   * - 52:21
     - net position, two's complement
   * - 84:53
     - open buy quantity, unsigned
   * - 116:85
     - open sell quantity, unsigned
   * - 119:117
     - zero

The limit and symbol row layouts are in the interface note.

Set hash
~~~~~~~~

The position set of an account and symbol is::

   set[9:0] = symbol[9:0] ^ {account[8:0], symbol[10]}

For one symbol the accounts fall on 512 different sets, and for one account the
symbols spread over all 1,024, two symbols to a set.

SEC-DED code
~~~~~~~~~~~~

The code is a Hsiao code with eight check bits. Its 120 data columns are all
8-bit values of odd weight three or more: the 56 of weight three in ascending
order, then the 56 of weight five, then the 8 of weight seven. Data bit i uses
column i, and check bit j is the parity of the data bits whose column has bit j
set. The symbol rows use the first 70 columns.

On a read the syndrome is the stored check bits XOR the check bits computed
from the stored data:

* zero: clean
* a data column: that data bit is flipped back, correctable
* weight one: a check bit is wrong, the data are used as read, correctable
* anything else: uncorrectable

With 120 data bits every odd syndrome is a column, so a triple error can be
miscorrected, which is the usual limit of SEC-DED. An all-zero word is a clean
codeword, which the initialization sweep writes. The poison word, zero data
with check bits 0x03, has a syndrome of weight two.

Slot arbitration
~~~~~~~~~~~~~~~~

Each macro has one port, so each bank decides every cycle between a read and a
write. Event reads never wait. A write-back of state or positions is due at
edge 8 of its event and moves to edge 9 when a read of the same bank is issued
at edge 8. One cycle is always enough, because reads and write-backs each come
at most once in two cycles and a read at edge 8 belongs to an event sampled at
edge 6, after which no event can read at edge 9.

Limit and symbol banks have no event write-back. Their register commits and
scrub writes take a cycle in which the bank has no event read, commits first.
A symbol bank is read at edge 1 of an event and a limit bank at edge 2.
Writes to one table other than the sweep go one at a time.

Scrub of limit and symbol rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A limit or symbol row that reads with a correctable error is written back
corrected, and an uncorrectable one is written back as the poison word. The
write waits in a single pending register, shared by limit and symbol rows, for
a free cycle of its bank. A pending write is dropped when a commit to the same
row is made at any time from the row's read until the write, because the
commit carries newer data. A second scrub that arrives while one is pending is
dropped too, and so is the symbol row's when one event finds both its limit
row and its symbol row to be written back, since the register takes the limit
row's. The row is then corrected again, and counted again, when it is next
read.

Hazard window
-------------

The window keeps the committed rows of the last three committing events or
repairs, separately for account state (keyed by account) and for position sets
(keyed by set index, holding the whole two-way word with a poison flag per
way, so that an allocation and a freed way are seen too). An event that read a
row before a write-back to it landed takes the youngest matching entry instead
of its SRAM data. An entry also carries a poison flag, so a poisoned row stays
poisoned while it is forwarded.

Depth
~~~~~

Let event E be sampled at edge 0. It commits into the window at edge 6, and
its write-back lands at edge 8, or at edge 9 when it is moved. A later event F
sampled at edge k reads at edge k + 2 and forwards in the cycle from edge k + 4
to edge k + 5.

* F can first forward from E when k + 4 is at least 6, which holds for every
  legal k of 2 or more.
* F reads stale data when k + 2 is at most the write-back edge. With the
  write-back at edge 8 that is k up to 6. The write-back moves to edge 9 only
  when an event sampled at edge 6 reads at edge 8, and then no event is sampled
  at edge 7, so again k is at most 6.
* The last stale reader therefore forwards in the cycle from edge 10 to edge
  11. Commits come at most once in two cycles, so the only commits after E
  before that cycle are at edges 8 and 10, and E is still one of the last three
  entries.

Three entries are therefore enough. An assertion in ``hazard_window`` checks,
in every run, that no event forwards past a write-back that has not landed.

Repair slots
~~~~~~~~~~~~

A repair command from the register port passes down the pipeline like an
event, so the window orders it with events. It needs the slots on both sides
of its own to be empty, because an event one cycle behind a commit would
forward before that commit is made. The command therefore takes the index
stage only in a cycle when the intake register holds no event, the index stage
held none in the cycle before, and the input register holds none, which is the
event that would follow it. A repair therefore needs a gap of four cycles or
more between two events. With events every two or three cycles no such gap
exists, and the command waits, unacknowledged, until one does, so software
pauses order flow on the account's gateway lane to repair a row.

Initialization, errors and repair
---------------------------------

After the core reset is released, a sweep writes zero rows, with their check
bits, to all ten macros. The 256-word macros finish after 256 cycles and the
symbol macros after 2,048, and ``event_ready`` rises the cycle after. Zero
limits and bands reject every new order until software loads them.

The error-injection register acts in the write path of every table, after the
encoder, so the testbench can exercise correction, poisoning and repair at the
ports. A core reset clears it, and the sweep does not use it.

Register port
-------------

The request crosses from ``reg_clk`` to ``clk`` through a two-flop
synchronizer. ``reg_write``, ``reg_addr`` and ``reg_wdata`` are held by the
requester and are captured in the core domain when the synchronized request is
seen. The core performs the access and raises its acknowledge, which crosses
back through a second two-flop synchronizer. Read data are held in the core
domain until the request has dropped. They are captured in the ``reg_clk``
domain when the synchronized acknowledge is seen and copied to ``reg_rdata`` as
``reg_ack`` rises one cycle later, so every ``reg_`` output leaves from a
``reg_clk`` register and ``reg_rdata`` is zero while ``reg_ack`` is low.

After a register port reset the request side waits for the core's acknowledge
to drop before it passes a new request. A commit or repair can wait in the
core for a long time, so the core also notes a request that drops while its
access is in progress. That access still completes but raises no acknowledge,
and the next request is captured afresh.

The kill bits are 512 flops in the core domain, read at the index stage.

Clocks, resets, scan and clock gating
-------------------------------------

``clk`` (1.2412 ns, the 25.78125 Gb/s lane rate over a 32-bit word) and
``reg_clk`` (10 ns) are asynchronous. Their crossings are the two handshake
synchronizers and the data they qualify, and are bounded by one core period in
the constraints.

Each domain has a reset synchronizer with asynchronous assertion and
synchronous release, bypassed by ``test_mode``. Every other flop has a
synchronous reset or none. Every clock gate's enable includes its domain's
synchronized reset, so that a gated register still sees the reset.

Every flop except the reset synchronizers is a scan flop. There are sixteen
chains of at most 1,000 flops shifting at 10 ns: fifteen on ``clk`` and one on
``reg_clk``, stitched by placement. A synchronizer's first stage is followed
directly by its second stage in the chain, and no chain ends on a first stage.
Each pipeline stage, window entry, counter bank and staging register is clock
gated by its valid or enable through ``clock_gate``, a wrapper around
``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns
with ``scan_en`` and ``test_mode`` high.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - of which flops
   * - intake, hash, kill bits, arbiters, initialization
     - 3,500
     - 700
   * - multiplier 32 x 24, two stages
     - 2,500
     - 150
   * - SEC-DED decode (7 words) and encode (5 words)
     - 9,000
     -
   * - hazard windows, forward select, way choice, adds
     - 6,500
     - 1,200
   * - rule units with counters (12 planned)
     - 8,000
     - 900
   * - verdict merge, counters, register port and map
     - 6,500
     - 1,550
   * - pipeline and capture registers
     - 8,000
     - 6,000
   * - total at synthesis, buffers aside
     - 44,000
     - 10,500

The table is the plan's estimate, with 12 rule units. Trees, hold buffers and
repair were expected to add about 6,000 cells.

Rule count
~~~~~~~~~~

``NUM_RULES`` is set from the first synthesis so that the placed block comes
nearest 50,000 instances. The first synthesis, at 12 rules, gave 33,450 cells
with 7,026 registers, about three quarters of the estimate. At 16 rules
synthesis gives 36,751 cells, about 890 more for each rule, and layout adds a
third again, mostly in buffers that hold every data net under 100 ps.

.. list-table::
   :header-rows: 1

   * - ``NUM_RULES``
     - synthesized cells
     - placed cells
   * - 8
     - about 29,900
     - about 40,000, estimated
   * - 12
     - 33,450
     - 44,724 (run R7)
   * - 16
     - 36,751
     - 48,544 (run R11)

We therefore build all 16 rules, the most the plan allows. The block stays
under 50,000 instances because its logic came out smaller than the estimate,
and no logic is added to make up the count. Throughput and latency do not
depend on the rule count.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit a26e285 with ``NUM_RULES`` at 16. It synthesizes
to 37,050 cells, of which 7,478 are registers, and the routed block (run R12)
holds 48,517 placed cells. The outline that 52% starting utilization gives at
an aspect of 1.2 is a core of 259.2 x 216.0 um inside a die of 263.52 x 220.32
um (58,059 um2). The frozen netlist starts at 52.5% utilization in it. Later
changes to the RTL need a reason from a report, a review or a failing test.

One change has been made since, for a failing test. A write to ``INJECT`` at
the edge where a table write took the earlier arming lost its armed bit, and
``reg_map`` now keeps it (testbench run ``inject``, described in the
verification note). The RTL with that fix synthesizes to 36,448 cells, of
which 7,479 are registers.

Floorplan
---------

The outline is a rectangle about 1.2 times as wide as it is tall, at 52%
starting utilization counted as standard cells, taps and macros over the core
less the keep-out. The macros take 23,564 um2 (four 16.72 x 84 um, four 33.25
x 84 um and two 20.33 x 166.6 um). With about 6,800 um2 of cells the core is
about 266 x 222 um.

* West edge, middle 120 um: ``event_``, ``verdict_`` and ``rst_n`` on M4, and
  ``clk`` on M6 with the root buffer beside it. The intake, multiplier, hazard
  windows, adds, rules and verdict register sit in the west third, beside these
  pins.
* North edge, west part: the ``reg_`` pins on M5 above the register port logic
  and its synchronizers.
* South edge, west part: the 34 ``scan_`` and ``test_mode`` pins.
* Macros are in R0 or MY, so that their M4 pins, all on one vertical edge, face
  the logic or a shared channel. Two rows of four 84 um macros fill the middle
  and east: the north row holds state 0, positions 0 and 1 and limits 0, the
  south row state 1, positions 2 and 3 and limits 1, with the tables of the
  loop nearest the logic. The symbol pair stands flush with the north-east
  corner, the two macros facing each other across a shared channel, and its
  buses leave westward only within the band of the central channel.
* A horizontal channel of about 50 um between the rows holds the capture
  registers and decoders and carries the buses west.
* The thermal and aging monitor takes the south-east 30 x 30 um, with
  placement and routing blockages on M1 to M7. No bus runs within 25 um of it,
  so that the clock trunk has M6 and M7 there.

The power grid has M1 and M2 rails, M5 straps joined to an M8 and M9 mesh by
via stacks, and M5 straps over each macro to its M4 supply pins. M6 and M7
carry no straps and are left to the clock trunk and the long buses. M8 and M9
cross the keep-out.

The core clock enters on the west edge. A trunk with a non-default rule runs
on M6 and M7 from the root buffer to branch buffers in the west logic, the
central channel and the macro rows, and the leaf trees below use M2 to M5. The
SRAM clock pins hang on a branch of their own, placed early enough to meet the
macros' 50 ps input hold without long buffer chains.

Timing and power budgets
------------------------

At SS, 0.63 V and 100 C the cells are derated 11% late (5% variation and 6%
aging) and 5% early, nets 5% both ways, and the SRAMs, which have a typical
view only, 16% late and 10% early. At FF the aging derate is left out. Setup
uncertainty is 37 ps and hold uncertainty 8 ps. Data nets are limited to 100 ps
transition and clock nets to 60 ps.

The SRAM read data arrive about 253 ps after the clock (218 ps derated by
16%), so the read stage only moves them into a capture register. The correct
stage then has about 900 ps for SEC-DED. Of the 1,241 ps period, the forward
select, way choice and add of stage 5 take about 840 ps at SS.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - budget
   * - ``event_`` inputs
     - 500 ps after the mean clock arrival
   * - ``verdict_`` and ``event_ready`` outputs
     - 560 ps before the next mean clock arrival
   * - ``reg_`` ports
     - 5 ns each way on ``reg_clk``
   * - ``scan_`` ports and ``test_mode``
     - 40% of the period
   * - drive and load
     - ``BUFx4_ASAP7_75t_R``, 10 fF

Macro power is 1.2 mW per 256x128, 2.0 mW per 256x256 and 1.5 mW per 2048x39,
15.8 mW in all, and the logic is estimated at 40 mW at SS. The static drop
limit is 2% per rail (12.6 mV at 0.63 V), fed from the M9 straps. When the
block sits in a chip, the chip's own drop adds to this, so the chip's budget
must leave the block its 2%.

SLVT cells stay under 28% of all cells, and at least 90% of the clock trunk
wire length, counted from the port, lies on M6 and M7.

Verification
------------

The reference model (``model/exposure_model.py``) follows this document and
the interface note, and generates the expected verdicts for the testbench's
cases. The testbench is self-checking and written from the interface note.
Its workload run offers an event every two cycles with random same-account
and same-set hazards, prints ``FIGURE events_per_kcycle`` as 1000 x (verdicts
- 1) / (cycles from the first verdict to the last), and prints the largest
event-to-verdict latency as ``FIGURE latency_cycles``. Other runs cover
back-to-back hazards on every row kind, rules at their limits, register port
traffic, error injection and repair, and each reset alone in mid-traffic with
an access in the first cycle after it ends.

Release 1.1: firm-wide kill by ECO
----------------------------------

Release 1.1 adds ``KILL_ALL`` at 0x0210 (interface note, Firm-wide kill).
It is made as a chip team makes a late change after sign-off, as a functional
ECO on the routed database of release 1.0, which stays exactly buildable. The
released RTL and testbench are not edited. Every change is a patch under
``eco/`` that make applies to a copy under ``build/eco/src``.

RTL
~~~

``KILL_ALL`` is one flop in ``reg_map`` behind its own clock gate, written as
the ``KILL`` words are, with the core reset in the gate's enable and the
flop's input. ``table_access`` ORs it into the per-account kill bit where the
index stage samples that bit, so it meets events exactly as ``KILL`` does, and
the verdict keeps reasons 17, 18 and 19 ahead of 20. The read multiplexer
returns it at 0x0210. The patched RTL synthesizes with the project's synthesis
script and settings to 37,002 cells, of which 7,480 are registers, one more
than release 1.0. Every register keeps its name, so the two netlists differ
in exactly one register, ``u_reg_map.kill_all_q``.

Gate-level patch
~~~~~~~~~~~~~~~~

Resynthesis restructures the logic far from the change, so the patch is not
copied from the new netlist. It is written at gate level in
``eco/kill_all.tcl`` against the fan-in of the registers that the RTL change
touches:

.. list-table::
   :header-rows: 1

   * - register
     - 1.0 input
     - 1.1 input
   * - ``u_reg_map.kill_all_q`` (new)
     - none
     - ``reset_n & wdata[0]``, the net that feeds bit 0 of every ``KILL`` word
   * - its clock gate enable (new)
     - none
     - ``(write_start & addr == 0x0210) | !reset_n``
   * - ``u_table_access.slot_index[2]`` (killed)
     - ``kill[account] & !repair_enter``
     - the 1.0 input ``| (kill_all & !repair_enter)``
   * - ``u_reg_port.rdata_hold_q[0]``
     - ``!write & read_word[0]``
     - the 1.0 input ``| (!write & addr == 0x0210 & kill_all)``

The 14 gates, the flop (the scan twin ``SDFHx1``) and the clock gate
(``ICGx1``) read their inputs at pins of 1.0 cells that both netlists name
alike. The address, write and request terms come from the ``QN`` pins of the
command registers in ``reg_port``, the commit and ready terms from those in
``reg_map`` and ``table_access``, ``repair_enter`` from the ``D`` pin of the
index stage's ``is_repair`` bit, and the core reset from the net of its buffer
tree nearest to the ``KILL`` clock gates. The new clock gate hangs on the
clock leaf of the ``KILL`` words' gates and takes their test enable. The
equivalence check proves the patched layout equal to the resynthesized
netlist register by register, which is what shows that each 1.0 net is the
signal the table names.

Layout
~~~~~~

The ECO stages start from a copy of 1.0's final database:

* ``eco/kill_all.tcl`` adds the cells, places each at the mean of the cells
  it connects to and legalizes it with every 1.0 cell locked, stitches the
  flop into the nearest chain on ``clk`` ahead of its nearest flop (one
  chain grows by one flop), and repairs slew, setup and hold with the 1.0
  cells untouchable, so that repair can only size the patch's cells and add
  buffers.
* ``eco/route_changed.tcl`` routes the changed nets in a session of their
  own. Every other routed net is made a special net with its wiring as special
  wires, which the router keeps. Where held wires shut in a new pin, or a
  held wire is left shorted to a new one, that held net alone is routed again
  and the router tries again.
* ``scripts/splice_nets.py`` takes the wiring of the routed nets into the
  placed DEF, and ``eco/finish.tcl`` fills, checks and writes the final
  database, DEF and netlist. The GDS and the hand-off views follow as for 1.0.

A trial with the flow's own incremental routing moved 35 nets that the change
does not need, and could move the clock trunk's wires too. With the wiring
held, only the changed nets and the held nets named by the router move.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/exposure_bank_eco.toml`` includes the same locked limits as 1.0. Its
``[frozen]`` table compares the ECO's DEF with 1.0's and keeps pins, pin
order, outline, placement and the clock tree. The new flop and its clock gate
are the only exceptions, as new sinks of the tree. Its goals bound the change:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - reason
   * - ``cells_added``
     - 24
     - the 16 cells of the patch and up to half as many repair buffers
   * - ``cells_removed``
     - 0
     - the patch only adds logic beside the 1.0 cones
   * - ``cells_moved``
     - 0
     - every 1.0 cell stays where it is
   * - ``nets_rerouted``
     - 64
     - the nets with a new or moved pin and the held nets that the router
       must move to reach a new pin or to clear a short, as the first routed
       trial with held wires counted them (R18 has 50 and 8)

The bench, coverage and mutants run on the patched RTL and testbench, the
equivalence check against the resynthesized netlist, and the RTL check against
the patched RTL. Every own check and view check of 1.0 runs on the ECO layout
as well. The sign-off deck runs on a draw of windows, so further seeds of the
DRC group are drawn on the same GDS (``make eco-drc-seeds``), and
``make eco-drc-windows`` states which draws reached each window that holds a
new cell or rerouted wire. A window that no draw reaches is not DRC-checked,
and the ECO run record names it.

Release 2.0: the 876.56 MHz grade
---------------------------------

Gateways whose lanes run at 28.05 Gb/s clock the block at the lane rate over
a 32-bit word, 876.5625 MHz (1.1408 ns), and it then answers 438.3 million
events per second. The grade's function is release 1.1's, cycle for cycle,
from the same patched sources under ``build/eco/src``: the same ports,
registers, reasons, 7-cycle latency and 500 events per 1,000 cycles. The
805.66 MHz grade keeps shipping, and both are built from this tree.

.. list-table::
   :header-rows: 1

   * - grade
     - 805.66 MHz
     - 876.56 MHz
   * - releases
     - 1.0, and 1.1 as an ECO on 1.0's layout
     - 2.0
   * - ``clk`` period
     - 1.2412 ns (25.78125 Gb/s lanes)
     - 1.1408 ns (28.05 Gb/s lanes)
   * - events per second
     - 403 million
     - 438.3 million
   * - build
     - ``make``, ``make eco-build``, in ``build/flow`` and ``build/eco``
     - ``make GRADE=28g``, in ``build/28g``
   * - sign-off configuration
     - ``signoff/exposure_bank.toml``, ``signoff/exposure_bank_eco.toml``
     - ``signoff/exposure_bank_28g.toml``

The grade is a new implementation from synthesis at its own period. It keeps
1.0's outline, pins, pin order and pin shapes, so that it takes the
805.66 MHz part's place in the chip: its floorplan copies every signal pin
from 1.0's floorplan, and its sign-off holds pins, pin order and outline to
1.0's final DEF. Macros, placement and the clock tree are its own, though the
floorplan script puts the macros where 1.0 has them. The grade's settings
(``grades/28g/settings.tcl``) change only the pin source and the slew margin of
the last repair round, which aims 15% under the limit because that round's
own buffers are routed after it.

Every budget of the 805.66 MHz grade stands. The event input and verdict
output budgets are absolute, so they take a larger share of the shorter
period: an event input leaves 640.8 ps of the 1,140.8 ps period to the block
(741.2 ps at 805.66 MHz) and a verdict output 580.8 ps (681.2 ps). The
register port keeps its 5 ns on ``reg_clk`` at 10 ns, and the scan ports their
40% of the period. The crossings and the reset assertion are bounded by one
core period of the grade. No timing exception is added.

The constraints are one file for both grades. It takes the core period from
``CORE_PERIOD_PS`` where that is set, which the grade's make settings and its
sign-off configuration do (1140.8), and 1241.2 ps otherwise. The grade's
locked limits differ from 1.0's only in the period of ``clk`` in ``func``.

Release 2.1: the 876.56 MHz base with spare cells
-------------------------------------------------

Release 2.1 is the 876.56 MHz grade laid out again as the base of the chip's
next tape-out, with spare cells in the floorplan and placement so that a later
fix can be made in metal and vias alone. Function, period, outline, pins and
limits are release 2.0's. The base is built with ``make GRADE=28s`` in
``build/28s`` and signed off with ``signoff/exposure_bank_28s.toml``. Its
settings (``grades/28s/settings.tcl``) start from the grade's and add the
spares, the setup view of the repairs and the grid change below.

Spare plan
~~~~~~~~~~

A cluster holds 19 cells. The types follow the grade's synthesized netlist
(38,429 cells, of which 7,476 flops, 5,844 inverters, 4,382 NOR2, 4,113 OAI22,
2,816 NAND2 and 2,190 XNOR2 lead) and the 16 cells that release 1.1's patch
needed. Drive strength and threshold can't change in a metal fix, so the gates
are LVT, which is faster than the design's RVT majority without adding to the
SLVT share, and of a middle drive for a few microns of new wire. The flops and
the clock gate are the design's own cells.

.. list-table::
   :header-rows: 1

   * - type
     - cell
     - per cluster
     - reason
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - most common gate, and a pair makes a buffer for a hold or slew fix
   * - NAND2, NOR2
     - ``NAND2xp5``, ``NOR2xp67`` (LVT)
     - 1 each
     - the commonest two-input gates, both in 1.1's patch
   * - NAND3, NOR3
     - ``NAND3xp33``, ``NOR3xp33`` (LVT)
     - 1 each
     - decodes of a few bits, both in 1.1's patch
   * - AND3, AND4, AND5, OR2
     - ``AND3x1``, ``AND4x1``, ``AND5x1``, ``OR2x2`` (LVT)
     - 1 each
     - wide enables and qualifiers, as in 1.1's patch
   * - AOI21, OAI21, OAI22
     - ``AOI21xp5``, ``OAI21xp5``, ``OAI22xp5`` (LVT)
     - 1 each
     - the netlist's commonest complex gates, one of them a mux in two gates
   * - XNOR2
     - ``XNOR2xp5_ASAP7_75t_L``
     - 1
     - compare and parity logic (2,190 XNOR2 and 1,215 XOR2 in the netlist)
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - the design's flop after the scan swap, in 1.1's patch
   * - clock gate
     - ``ICGx1_ASAP7_75t_R``
     - 1
     - the design's clock gate, in 1.1's patch
   * - tie high
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - the constant 1 of a fix
   * - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - holds every spare input, and its net is the constant 0 of a fix

Every placed logic cell must have a whole cluster within 30 um, measured as a
Manhattan distance between cell centres to the farthest cell of the cluster.
The clusters are planned by ``scripts/spare_plan.py`` in the global placement
stage, once the buffer trees are in and the placement is legal, because the
timing-driven placement pass still moves flops by up to 140 um. Points at most
2.7 um apart along every tenth row, and at most 1.35 um from either end of a
stretch of row, stand for the row area. A point is in demand
where a logic cell lies within 18.9 um of it, so that the buffers of later
repairs also find a cluster (on the first base layout the farthest of them lay
17.7 um from the logic that the plan had read). Every cell of a cluster must
lie within 26.8 um of each point that the cluster serves, which leaves 2.7 um
of the reach to the sampling and 0.5 um to legalization. A greedy cover takes
first the centre that reaches the most points still in demand, packs the
cluster into rows of at most 3 um around it, between the cells that the
floorplan fixed, and marks the points that every cell of the packed cluster
reaches. Clusters whose points all lie in reach of others are then dropped.
The clusters are so spread by plan over the row area, never over a macro, its
halo or the monitor keep-out, where there are no rows. A cluster that is the
nearest to more than twice the mean number of logic cells then gets a second
one at the centroid of its farther half, so that dense logic has more spares.
The placement is legalized again around the fixed spares in the same stage.

Each cluster has two flops. The first is on ``clk``, and the second on
``reg_clk`` where the cluster is the nearest one to a ``reg_clk`` register,
so that each domain has spare flops within reach of its own registers.

The base's layout (R27) holds 56 clusters, 46 for the row area and 10 for
dense logic, which is 1,064 cells or 2.1% of its 51,502 placed cells and
124 um2 of cell area. Five clusters hold a ``reg_clk`` flop. The farthest
logic cell lies 28.7 um from a whole cluster, and the farthest registers
26.7 um (``clk``) and 24.6 um (``reg_clk``) from a spare flop of their
domain.

How the spares sit
~~~~~~~~~~~~~~~~~~

- Every spare is placed at its planned site and fixed, so that legalization
  and every later stage keep it there.
- Gate inputs, the flops' D and the clock gate's ENA and SE are on the
  cluster's tie cell, whose net is kept from buffering. A fix lifts a pin off
  that net in metal. Gate and tie outputs are open.
- Gates and ties are kept from repair, resizing and removal. The flops and the
  clock gate are not, because the tree builder and the scan and hold repairs
  must reconnect them. The flops have their clock on their domain's net before
  the tree is built, and each is shifted right ahead of the nearest flop of its
  domain on that net, whose scan input and ``scan_en`` net it takes.
- The spare clock gate has its clock on the ``clk`` tree like a register, with
  ENA and SE held at 0, so its output is low. A fix that gates spare flops
  moves their clock pins from their tree leaf to the gate's GCLK, lifts ENA to
  the new enable and SE to the nearest ``scan_en`` net, all in metal.
- After each repair step and at each saved stage, the flow fails if a spare of
  the map has lost its master, place, orientation or fixed status.

The flow writes the spare map (instance, cell, location, orientation,
cluster) from the final database, and ``make GRADE=28s views`` puts it beside
the hand-off views. The committed copy is ``grades/28s/spares.csv``, and
sign-off's ``rebuilt`` check holds it equal to the built one.
``scripts/spare_reach.py`` reads any placed or routed DEF and fails past the
reach: the farthest logic cell from the nearest whole cluster, the farthest
logic cell from the nearest spare of each gate type, and for each clock domain
the farthest register from the nearest spare flop of that domain.

Power grid and setup repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's grid is release 2.0's with M5 straps at the half pitch in each
channel between the north macros (``channel_straps``). There the macro halo
cut the next strap of the 5.4 um pitch, so the cells at the far end of a
channel drew along several microns of rail and a 12 to 16 um run of one
strap above the last M8 strap. The feed points stay at the parent's bump
pitch. The drop is 1.36% (R27) against release 2.0's 1.93%.

The flow's layout view leaves ``scan_en`` free, so that the shift paths get
hold repair and the ``scan_en`` tree its design repair. In the base, setup
repair alone holds ``scan_en`` at 0 (``setup_view``), as the functional mode
does, so that it works on the paths that sign-off times at the core period.


Release 2.2: fail-closed firm-wide kill as a metal fix
------------------------------------------------------

Release 2.2 changes ``KILL_ALL`` so that the gateway stops taking new orders
by itself when its own state can't be trusted, and comes out of a core reset
with new orders stopped. The change is made in metal and vias alone on the
routed 2.1 base, from its spare cells, because the base layers of the next
tape-out are made. Ports, latency, throughput, the reason order and every
other register are unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - contents
   * - [0]
     - kill
     - RW
     - 1 (0 in releases 1.1 to 2.1)
     - rejects every new order of every account with reason 20
   * - [1]
     - error kill
     - R
     - 0
     - set with [0] by an uncorrectable read, cleared by any write

A core reset sets [0] and clears [1]. Every uncorrectable read that
``UNCORRECTABLE_COUNT`` counts sets both bits. A write sets [0] to
``wdata[0]`` and clears [1]. An uncorrectable read and a write in the same
core cycle leave both bits set, so that the kill fails closed, and an
assertion in the register map holds that choice. A register port reset
changes neither bit.

RTL
~~~

The RTL change is ``eco22/rtl.patch``, applied to the copy under
``build/eco22/src`` after the release 1.1 patches. The error input is
``capture_valid``, the flag that ``table_access`` registers at edge 5 with
``UNCORRECTABLE_COUNT``'s increment. It is set exactly when an event's read
(never a repair's) returned an uncorrectable word, also when the hazard window
then replaces that row. It joins the enable of ``KILL_ALL``'s clock gate, and
the new flop ``kill_all_error_q`` sits behind the same gate:

.. list-table::
   :header-rows: 1

   * - register
     - next state when the gate is enabled
   * - ``kill_all_q``
     - ``!reset_n | capture_valid | wdata[0]``
   * - ``kill_all_error_q``
     - ``reset_n & capture_valid``
   * - gate enable
     - ``(write_start & addr == 0x0210) | capture_valid | !reset_n``

Gate-level design
~~~~~~~~~~~~~~~~~

The change is made from cluster ``c17`` of the spare map, at (67.9, 130.5) um,
with an inverter pair of ``c48``, at (100.1, 117.0) um. ``c17`` lies between
the ``KILL_ALL`` flop and its clock gate at x = 58 um, the read register
``rdata_hold_q[1]`` at x = 70 um and the address decode at x = 79 to 83 um,
and has the least Manhattan distance to the pins that the change taps. No
spare lies within 13 um of the decode, and its gates (``NAND3xp33``,
``NOR4xp75``, ``HB1xp67`` and the ``SDFHx1`` address flops) read over 100 ps
of slew when they drive a wire to ``c17``. The change therefore takes the
address select from the buffer that drove the gate enable west in the base, and
rebuilds the enable in ``c17``. ``capture_valid`` comes from an ``SDFHx1`` 35 um
east of ``c17``, so the ``c48`` pair, 5 um from that flop, drives the wire.
Nets are named as in the base's final netlist.

.. list-table::
   :header-rows: 1

   * - spare
     - function
     - inputs
     - output drives
   * - ``spare_c48_inv_0``, ``spare_c48_inv_1``
     - repeater of ``!capture_valid``
     - ``_07425_`` (``capture_valid`` QN)
     - ``spare_c17_and3_0``
   * - ``spare_c17_and3_0``
     - ``enable_keep = reset_n & !capture_valid``
     - A ``net91081`` (``reset_n``), B and C the repeater
     - ``spare_c17_nand2_0``, ``spare_c17_and5_0``, ``spare_c17_xnor2_0``
   * - ``spare_c17_aoi21_0``
     - ``write_select_n = !(select & write_start)``
     - A1 ``net94997`` (``select``), A2 ``net94989`` (``write_start``), B tie
     - ``spare_c17_and5_0``
   * - ``spare_c17_and5_0``
     - ``enable_n = enable_keep & write_select_n``
     - B ``write_select_n``, A, C, D and E ``enable_keep``
     - ``spare_c17_inv_1``
   * - ``spare_c17_inv_1``
     - ``enable``
     - ``enable_n``
     - ENA of ``u_reg_map.u_kill_all_gate.u_icg`` in place of ``net94997``,
       ``spare_c17_oai21_0``
   * - ``spare_c17_nand2_0``
     - ``kill_next = !(enable_keep & !wdata[0])``
     - ``enable_keep``, ``_02078_`` (``core_wdata_q[0]`` QN)
     - D of ``u_reg_map.kill_all_q`` in place of ``net92413``
   * - ``spare_c17_xnor2_0``
     - ``error_next_n = !(reset_n & capture_valid)``
     - ``net91081``, ``enable_keep``
     - ``spare_c17_oai21_0``
   * - ``spare_c17_oai21_0``
     - ``error_d = !((enable | !kill_all_error_q) & error_next_n)``
     - A1 ``enable``, A2 ``spare_c17_flop_1_qn``, B ``error_next_n``
     - D of ``spare_c17_flop_1`` in place of the tie
   * - ``spare_c17_flop_1``
     - ``kill_all_error_q``, QN = ``!kill_all_error_q``
     - D ``error_d``, CLK, SE and SI as in the base
     - ``spare_c17_oai21_0``, ``spare_c17_inv_0`` and the next flop's SI
   * - ``spare_c17_inv_0``
     - ``kill_all_error_q``
     - ``spare_c17_flop_1_qn``
     - ``spare_c17_and4_0``
   * - ``spare_c17_and4_0``
     - ``error_read = select & !write & kill_all_error_q``
     - A ``net94997``, B ``net91049`` (``core_write_q`` QN), C and D
       ``spare_c17_inv_0``
     - ``spare_c17_or2_0``
   * - ``spare_c17_or2_0``
     - ``rdata[1]`` of the 2.1 read path ``| error_read``
     - ``_12533_``, ``error_read``
     - D of ``u_reg_port.rdata_hold_q[1]`` in place of ``_12533_``
   * - ``spare_c17_tie_0``
     - logic 0, the cluster's tie
     - none
     - A2 of ``_43772_``, B of ``spare_c17_aoi21_0`` and the inputs of the
       free spares of ``c17``

In the base, the enable of ``KILL_ALL``'s clock gate is ``_43772_``, an
OAI21 with A1 ``_12243_`` (``addr != 0x0210``), A2 ``!write_start`` and B
``reset_n``, whose buffer ``load_slew95013`` drives ``net94997`` 26 um west to
the gate. The fix moves A2 to the tie of ``c17`` and B to ``_12243_``, so
that the OAI21 gives ``select = addr == 0x0210`` and its buffer carries it to
``c17``. ``c17`` makes the new enable, ``!reset_n | capture_valid |
(write_start & addr == 0x0210)``, and its inverter drives the gate's ENA over
13 um. The clock gate and its clock leaf are untouched.

A gate input that the function does not need shares a net with another input
of the same gate. The cluster's tie high is not used, because it has no
connection at all in the base, and sign-off's ``[frozen]`` check counted it as
an added cell once it drove a net (``cells_added`` 1 in a trial).

Bit [0] keeps its flop. Its new D is ``!reset_n | capture_valid | wdata[0]``,
so the core reset, which enables the gate, loads a 1. In the base it was
``reset_n & wdata[0]`` on the net that also feeds bit 0 of every ``KILL`` word,
which keeps its other loads.

Bit [1] is the spare flop ``spare_c17_flop_1``. It stays on its own clock
leaf (``clknet_leaf_32_clk``), so no clock net changes. The gate's enable
becomes a hold term in its D instead: with the enable low, ``reset_n`` is 1 and
``capture_valid`` 0, so ``error_next_n`` is 1 and D is the flop's own value.
With the enable high, D is ``reset_n & capture_valid``. The spare keeps its
place in its scan chain (SI from ``spare_c17_flop_0``, QN into the SI of
``u_reg_port.ack_q``, SE on the chain's ``scan_en`` net), so the chain lengths
are the base's. In shift mode its D is not used.

The change moves five existing pins to other nets (A2 and B of ``_43772_``,
ENA of the clock gate, D of ``kill_all_q`` and D of ``rdata_hold_q[1]``),
takes eight existing nets as inputs, and moves 28 spare inputs off the
ties of the two clusters. It uses 14 spares, the tie of ``c17`` among them.

The 25 nets whose pins change are routed again, on M2 to M5, with every other
wire held. Five of them (``net92413``, ``_12533_``, ``net94997``,
``net91049`` and ``net94989``) had wires on M6 in the base, which go with
their old route, so the fix changes M2 to M6 and V1 to V5 in the GDS. The new
vias V1 land inside the cells' M1 pins, so the M1 mask keeps the base's shapes,
although sign-off's ``[frozen]`` check counts those vias on M1. V0, M1, the
front-end layers, V6 to V9, M7 to M9 and the pad layer are not changed.
