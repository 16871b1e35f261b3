Exposure bank interface
=======================

This note gives everything that can be seen at the ports of ``exposure_bank``:
the event and verdict formats, the reason codes, the register map, and the
outcome wherever two requests can meet on one row, bank port, register or
counter. The testbench and the reference model are written from it. Internal
structure is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - timed by
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 805.66 MHz (1.2412 ns) in releases 1.0 and 1.1, 876.56 MHz (1.1408 ns) in releases 2.0 to 2.2
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``event_valid``
     - in
     - 1
     - ``clk``
     - an event is on ``event_data``
   * - ``event_data``
     - in
     - 128
     - ``clk``
     - decoded order event
   * - ``event_ready``
     - out
     - 1
     - ``clk``
     - tables are initialized and events are processed
   * - ``verdict_valid``
     - out
     - 1
     - ``clk``
     - a verdict is on ``verdict_data``
   * - ``verdict_data``
     - out
     - 16
     - ``clk``
     - tag, pass and reason, zero while ``verdict_valid`` is low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - the request is a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high, zero otherwise
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers for test, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``reg_clk``
     - scan chain inputs, chains 0 to 14 on ``clk`` and 15 on ``reg_clk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``reg_clk``
     - scan chain outputs

Events
------

An event is sampled at a rising edge of ``clk`` at which ``event_valid`` is
high. Events must be at least two cycles apart. An event that follows the one
before it by one cycle is answered with reason 18 and changes nothing.

.. list-table:: Event word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - type
     - 0 new order, 1 ack, 2 fill, 3 cancel
   * - 2
     - side
     - 0 buy, 1 sell
   * - 3
     - done
     - for a fill or cancel, the order is finished and leaves the open order count
   * - 12:4
     - account
     - account index, 0 to 511
   * - 23:13
     - symbol
     - symbol index, 0 to 2047
   * - 33:24
     - tag
     - returned in the verdict
   * - 57:34
     - quantity
     - shares, unsigned
   * - 89:58
     - price
     - order limit price in integer ticks, unsigned
   * - 127:90
     - reserved
     - must be zero

The notional of an event is N = price x quantity, exact. Every event type
carries the order's limit price, so a fill or cancel releases exactly the
notional that its new order added.

Verdicts
--------

Every event that is sampled while the core is out of reset gets exactly one
verdict, in order, seven cycles after it was sampled: an event sampled at edge
n is answered by ``verdict_valid`` high from edge n + 7 to edge n + 8. The
latency is the same for every event, whatever its outcome.

.. list-table:: Verdict word
   :header-rows: 1

   * - bits
     - field
   * - 15:6
     - tag of the event
   * - 5
     - pass (1 when the reason is 0)
   * - 4:0
     - reason

.. list-table:: Reason codes
   :header-rows: 1

   * - code
     - reason
     - applies to
   * - 0
     - accepted
     - every type
   * - 1 to 16
     - the rule of that number failed first
     - new orders
   * - 17
     - not ready: sampled while ``event_ready`` was low
     - every type
   * - 18
     - malformed
     - every type
   * - 19
     - uncorrectable table row
     - every type
   * - 20
     - account killed
     - new orders
   * - 21
     - no free way in the position set
     - new orders
   * - 22
     - missing position
     - ack, fill, cancel
   * - 23
     - range: an accumulator would leave its range
     - every type but ack

When several reasons hold, the lowest structural code (17 to 23) is given;
structural reasons come before rules, and among rules the lowest number wins.
Only an accepted event changes state.

An event is malformed (18) when its reserved bits are not zero, when it follows
the previous event by one cycle, when a new order, fill or cancel has zero
quantity, or when a fill or cancel has N of 2^40 or more.

An event is rejected as uncorrectable (19) when its account state row or any
way of its position set reads with an uncorrectable error. A new order is also
rejected as uncorrectable when its limit row or its symbol row does. Acks,
fills and cancels ignore errors in the limit and symbol rows, because the
exchange has already acted on them.

Updates
-------

Account state holds, for each account, the open notional (40 bits, unsigned),
the buying power used (40 bits, two's complement) and the open order count
(16 bits, unsigned). A position way holds, for one account and symbol, the net
position (32 bits, two's complement) and the open buy and open sell quantities
(32 bits each, unsigned). An accepted event updates them as follows, where q is
its quantity.

.. list-table::
   :header-rows: 1

   * - event
     - open notional
     - buying power used
     - open orders
     - position way
   * - new buy
     - +N
     - +N
     - +1
     - open buy +q, allocated if absent
   * - new sell
     - +N
     - 0
     - +1
     - open sell +q, allocated if absent
   * - ack
     - 0
     - 0
     - 0
     - 0
   * - fill buy
     - -N
     - 0
     - -1 if done
     - net +q, open buy -q
   * - fill sell
     - -N
     - -N
     - -1 if done
     - net -q, open sell -q
   * - cancel buy
     - -N
     - -N
     - -1 if done
     - open buy -q
   * - cancel sell
     - -N
     - 0
     - -1 if done
     - open sell -q

A new order for an account and symbol that has no way takes the lowest-numbered
free way of its set, or is rejected with reason 21 when both are taken. An ack,
fill or cancel with no way is rejected with reason 22. When both ways hold the
event's account and symbol, which only a repair can make, way 0 is used. After
the update, a way whose net position and open quantities are all zero is freed.

An event is rejected for range (23) when any new value would leave its field's
range (a fill larger than the open quantity, for example), or when a new order
has N of 2^40 or more, or when after a new order any of these would fail:

* buying power used minus open notional is at least -2^39
* net position plus open buy quantity is at most 2^31 - 1
* net position minus open sell quantity is at least -2^31

These hold every future fill and cancel of the open orders inside the fields'
ranges, and no rule mask turns them off.

Rules
-----

Rules apply to new orders only. Rule k is built when k is at most the
parameter ``NUM_RULES`` (16 in this design) and is checked when bit k - 1 of
``RULE_ENABLE`` is also set. Each rule compares a result, computed from the
account's state before the order, with a limit, and fails when the result is
greater. All arithmetic is exact and signed, so a negative result passes.

The limit of rule k is its 15-bit field from the account's limit row (rules 1,
2 and 5 to 10) or its 32-bit ``GLOBAL_LIMIT`` register (rules 11 to 16), shifted
left by ``RULE_SHIFT`` k. A shifted limit of 2^41 or more counts as 2^41 - 1.
The band rules 3 and 4 use the symbol row instead.

.. list-table::
   :header-rows: 1

   * - rule
     - name
     - side
     - fails when
   * - 1
     - order quantity
     - both
     - q > limit
   * - 2
     - order notional
     - both
     - N > limit
   * - 3
     - low band
     - both
     - price < reference price - low offset
   * - 4
     - high band
     - both
     - price > reference price + high offset
   * - 5
     - open notional
     - both
     - open notional + N > limit
   * - 6
     - buying power
     - buy
     - buying power used + N > limit
   * - 7
     - long potential position
     - buy
     - net + open buy + q > limit
   * - 8
     - short potential position
     - sell
     - open sell + q - net > limit
   * - 9
     - open orders
     - both
     - open orders + 1 > limit
   * - 10
     - open quantity in the symbol
     - both
     - open buy + open sell + q > limit
   * - 11
     - global order quantity
     - both
     - q > limit
   * - 12
     - global order notional
     - both
     - N > limit
   * - 13
     - global open notional
     - both
     - open notional + N > limit
   * - 14
     - global buying power
     - buy
     - buying power used + N > limit
   * - 15
     - global long potential position
     - buy
     - net + open buy + q > limit
   * - 16
     - global short potential position
     - sell
     - open sell + q - net > limit

A rule marked buy or sell passes orders of the other side. The position values
are those of the order's way, or zero for a way that the order would allocate.
With all limits and band offsets at zero, as after reset, every new order
fails a rule.

Account limit row
~~~~~~~~~~~~~~~~~

Eight 15-bit fields, field i in bits 15i + 14 to 15i, for rules 1, 2, 5, 6, 7,
8, 9 and 10 in that order (i = 0 to 7).

Symbol row
~~~~~~~~~~

Reference price in bits 31:0, low band offset in bits 50:32 and high band
offset in bits 69:51, all unsigned.

Register map
------------

Registers are 32 bits wide at 16-bit word addresses. Unlisted addresses read as
zero and ignore writes, write-only registers read as zero, and every request
is acknowledged. ``reg_rdata`` is zero on the acknowledge of a write. Bits not listed
read as zero. A core reset sets every register to its reset value; the register
port reset changes none.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``STATUS``
     - R
     - 0
     - [0] tables ready, [12:8] ``NUM_RULES``
   * - 0x0001
     - ``RULE_ENABLE``
     - RW
     - built rules
     - [15:0] bit k - 1 enables rule k; bits of rules not built read 0
   * - 0x0002
     - ``INJECT``
     - RW
     - 0
     - [7:0] bit A, [15:8] bit B, [16] flip A, [17] flip B, [19:18] table, [20] armed
   * - 0x0003
     - ``ERROR_CAPTURE``
     - R, W clears
     - 0
     - [10:0] address, [13:12] table, [15] valid
   * - 0x0004
     - ``CORRECTED_COUNT``
     - R, W clears
     - 0
     - corrected single-bit errors, all tables
   * - 0x0005
     - ``UNCORRECTABLE_COUNT``
     - R, W clears
     - 0
     - uncorrectable reads, all tables
   * - 0x0010 + k - 1
     - ``RULE_SHIFT`` k
     - RW
     - 0
     - [4:0] left shift of rule k's limit (k = 1 to 16)
   * - 0x0020 + k - 11
     - ``GLOBAL_LIMIT`` k
     - RW
     - 0
     - limit field of rule k (k = 11 to 16)
   * - 0x0040 + r
     - ``REASON_COUNT`` r
     - R, W clears
     - 0
     - verdicts with reason r (r = 0 to 23)
   * - 0x0100 to 0x0103
     - ``LIMIT_STAGE``
     - RW
     - 0
     - limit row bits 32w + 31 to 32w in word w (word 3 holds bits 119:96)
   * - 0x0104
     - ``LIMIT_COMMIT``
     - W
     -
     - [8:0] account: writes the staged row to that account's limits
   * - 0x0108 to 0x010A
     - ``PRICE_STAGE``
     - RW
     - 0
     - symbol row bits 32w + 31 to 32w in word w (word 2 holds bits 69:64)
   * - 0x010B
     - ``PRICE_COMMIT``
     - W
     -
     - [10:0] symbol: writes the staged row to that symbol
   * - 0x0110 to 0x0113
     - ``REPAIR_STAGE``
     - RW
     - 0
     - repair row bits, laid out as ``LIMIT_STAGE``
   * - 0x0114
     - ``REPAIR_COMMIT``
     - W
     -
     - [8:0] account or [9:0] set, [12] way, [15] table (0 account state, 1 position way)
   * - 0x0200 + w
     - ``KILL`` w
     - RW
     - 0
     - bit j kills account 32w + j (w = 0 to 15)
   * - 0x0210
     - ``KILL_ALL``
     - RW, [1] R
     - 0 in releases 1.1 to 2.1, 1 from release 2.2
     - [0] rejects every new order of every account (release 1.1), [1] error kill (release 2.2)

The table codes in ``INJECT`` and ``ERROR_CAPTURE`` are 0 account state, 1
account limits, 2 position sets and 3 symbol rows. The address in
``ERROR_CAPTURE`` is the account, the set index or the symbol. Counters
saturate at 2^32 - 1. The ``RULE_SHIFT``, ``GLOBAL_LIMIT`` and ``REASON_COUNT``
registers of rules that are not built read as zero and ignore writes, and so
do ``RULE_SHIFT`` 3 and 4, because the band rules take no limit field. Since
requests are served only once the tables are ready, ``STATUS`` [0] always
reads 1 through the port. ``REASON_COUNT`` 0 counts accepted events and
``REASON_COUNT`` 17 counts events answered not ready.

Firm-wide kill
~~~~~~~~~~~~~~

``KILL_ALL`` was introduced in release 1.1. While its bit 0 is set, every new
order of every account is rejected with reason 20, unless reason 17, 18 or 19
applies, and is counted in ``REASON_COUNT`` 20. The verdict comes at the normal
latency. Acks, fills and cancels are handled as before, so open orders can
still be cancelled and their fills are booked. ``KILL_ALL`` and the ``KILL``
bits are independent. An order is killed while either applies to its account,
and clearing one leaves the other in force.

In release 1.0, 0x0210 was an unmapped address, which read as zero and ignored
writes. It is now ``KILL_ALL``, so software written for release 1.0 must not
write 0x0210.

Fail-closed kill (release 2.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 2.2 the block stops new orders by itself when it comes out of a
core reset and when it reads a table word that it can't correct.

.. list-table:: ``KILL_ALL`` from release 2.2
   :header-rows: 1

   * - bits
     - name
     - access
     - reset
     - contents
   * - [0]
     - kill
     - RW
     - 1
     - rejects every new order of every account, as in release 1.1
   * - [1]
     - error kill
     - R
     - 0
     - set with [0] by an uncorrectable read, cleared by any write to ``KILL_ALL``

A core reset sets [0] and clears [1], so after the sweep every new order is
rejected with reason 20, unless 17, 18 or 19 applies, until software writes 0.
Software therefore loads limits and prices after the sweep and then clears
``KILL_ALL``. A register port reset changes neither bit.

Every uncorrectable read that ``UNCORRECTABLE_COUNT`` counts sets [0] and [1]:
an event's read of its state row, limit row, either way of its position set or
its symbol row, also when the hazard window then replaces the row and when the
event itself ignores the error (an ack on a bad limit row, for example). A
repair's read of the row it replaces sets nothing, and neither does a corrected
read. A row left poisoned sets both bits again at its next read, so software
repairs or reloads the row before it clears ``KILL_ALL``.

An event that reads a bad word and is sampled at edge n sets both bits at edge
n + 6. The first event that the kill rejects is a new order sampled at edge
n + 5. The event at edge n and those sampled at edges n + 2 to n + 4 are
answered as in release 2.1.

A write sets [0] to ``wdata[0]`` and clears [1]. A write and an uncorrectable
read that reach ``KILL_ALL`` in the same core cycle leave both bits set. A
write of 1 therefore keeps the kill and clears the error kill, and a read of
3 means that an error has set the kill since the last write.

Register port handshake
-----------------------

The port is a four-phase handshake in the ``reg_clk`` domain. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until ``reg_ack`` rises. It then lowers ``reg_req``, and ``reg_ack`` falls
after that. A new request may start once ``reg_ack`` is low. Read data is on
``reg_rdata`` while ``reg_ack`` is high.

``reg_ack`` rises only when the access is complete in the core:

* a register write has taken effect
* ``LIMIT_COMMIT`` and ``PRICE_COMMIT`` have written the SRAM
* ``REPAIR_COMMIT`` has entered the pipeline

The core processes requests only while both domains are out of reset and the
tables are ready, so a request made during either reset or during
initialization is acknowledged after both are ready.

Table errors and repair
-----------------------

Every table word carries SEC-DED check bits. A single-bit error is corrected
and counted in ``CORRECTED_COUNT``. An uncorrectable read is counted in
``UNCORRECTABLE_COUNT``, and its table and address are captured in
``ERROR_CAPTURE``. Each codeword read from an SRAM by an event counts once:
the state row, the limit row, each way of the position set and the symbol row,
also when the hazard window then replaces the row. When one event reads
several uncorrectable codewords, ``ERROR_CAPTURE`` takes the first in the
order state, limits, positions, symbols. A later uncorrectable read replaces
the capture. Reads made by a repair command are neither counted nor captured.

From release 2.2 every uncorrectable read that is counted also sets
``KILL_ALL`` (Firm-wide kill).

Account state and position rows are written back after every event that read
them, so a corrected row is scrubbed. A corrected limit or symbol row is
written back in a later free cycle. An uncorrectable row or way is written back
as the poison word: zero data with check bits 0x03, which decodes as
uncorrectable. It therefore keeps rejecting events until it is repaired.
Limit and symbol rows are repaired by loading them again through
``LIMIT_COMMIT`` and ``PRICE_COMMIT``. Account state rows and position ways are
repaired through ``REPAIR_COMMIT``, which writes the staged value with fresh
check bits. A position repair rewrites one way and writes the other back as
it is, corrected when it has a single-bit error and as the poison word when it
is uncorrectable.

``INJECT`` flips codeword bit A (when [16] is set) and bit B (when [17] is
set) of the next write to the chosen table after it is armed, and then clears
[20]. When A and B name the same bit, both flips are applied and cancel, so
the word is written unchanged and [20] still clears. Bits are numbered in the
written word: 0 to 127 for account rows, 0 to 255 for a position set (way 1 in
bits 255:128) and 0 to 77 for a symbol row. A bit number beyond the word flips
nothing. Event write-backs, scrubs, poison write-backs, repairs and commits
all count as writes; the initialization sweep does not. Note that the window
described in the specification keeps the rows of the last three commits of
each kind, so an error written into a state row or position set is first seen
by an event that comes after three other events that read tables. Every event
that reads tables commits both kinds, and a repair commits only its own kind.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two events on one account row or position set, any spacing of two or more cycles
     - the second sees every accepted update of the first
   * - a new order that allocates a way and a later event on the same set
     - the later event sees the allocation
   * - a cancel or final fill that frees a way and a later new order on the set
     - the later order may take the freed way, at any spacing
   * - an event and a write of ``LIMIT_COMMIT``, ``PRICE_COMMIT``, ``KILL``, ``RULE_ENABLE``, ``RULE_SHIFT`` or ``GLOBAL_LIMIT``
     - events sampled after ``reg_ack`` rises use the new value, events sampled before ``reg_req`` rises use the old value, and the order of those between is free
   * - a kill and an order already in flight
     - as above: an order sampled before the kill's ``reg_ack`` may pass
   * - an event and a write of ``KILL_ALL`` (releases 1.1 to 2.1)
     - as for ``KILL``: events sampled after ``reg_ack`` rises use the new value, events sampled before ``reg_req`` rises use the old value, and the order of those between is free
   * - ``KILL_ALL`` and the ``KILL`` bit of an order's account (releases 1.1 to 2.1)
     - the order is killed while either is set, and a write of one leaves the other as it is
   * - either reset and ``KILL_ALL`` (releases 1.1 to 2.1)
     - a core reset clears it with every other register, and a register port reset leaves it as it is
   * - an event and a write of ``KILL_ALL``, or ``KILL_ALL`` and the ``KILL`` bit of an order's account, with no uncorrectable read (release 2.2)
     - as in releases 1.1 to 2.1
   * - an uncorrectable read by an event sampled at edge n, and later events (release 2.2)
     - both bits of ``KILL_ALL`` are set at edge n + 6, new orders sampled at edge n + 5 or later are rejected with 20 unless 17, 18 or 19 applies, and events sampled at edges n + 2 to n + 4 are answered as without the error
   * - an uncorrectable read and a write of ``KILL_ALL`` (release 2.2)
     - errors of events sampled before ``reg_req`` rises come before the write, errors of events sampled after ``reg_ack`` rises come after it, and the order of those between is free. An event sampled between the two can therefore set [0] and [1] again after ``reg_ack`` of a write of 0 has risen, and a new order sampled five cycles after any event that reads a bad word is rejected with 20 whatever the write
   * - an uncorrectable read and a write of ``KILL_ALL`` in the same core cycle (release 2.2)
     - the read wins, and both bits are set
   * - an uncorrectable read and a core reset (release 2.2)
     - the reset sets [0] and clears [1], also when an event that read a bad word is in flight, so ``KILL_ALL`` reads 1 after the sweep
   * - an uncorrectable read and a register port reset (release 2.2)
     - the read sets both bits as usual, and the reset changes neither
   * - a poisoned row and a write of 0 to ``KILL_ALL`` (release 2.2)
     - the next event that reads the row sets both bits again, until the row is repaired or reloaded, and the repair's own read sets nothing
   * - a write of 0 to ``KILL_ALL`` that a core reset meets (release 2.2)
     - as in Resets: when ``reg_ack`` rises after ``event_ready``, the write that the core had completed before the reset is made again after the sweep and releases the kill that the reset set, with no write after the reset. When ``reg_ack`` rises before ``rst_n`` falls or while it is low, the kill stays set, and in between either can happen
   * - an event and ``REPAIR_COMMIT`` on the same row
     - the repair is ordered with events: events sampled after ``reg_ack`` rises see the repaired row, events sampled before ``reg_req`` rises are applied before it, the order of those between is free, and no update is lost
   * - a scrub or poison write-back and a commit to the same limit or symbol row
     - the commit wins and the pending write-back is dropped
   * - a counter increment and a write that clears the counter in the same cycle
     - the counter reads zero, and that increment is lost
   * - an uncorrectable read and a write to ``ERROR_CAPTURE`` in the same cycle
     - the new capture is kept
   * - a write to ``INJECT`` and the write that uses the earlier arming in the same cycle
     - the earlier flip is applied, and ``INJECT`` takes the written value, armed bit included
   * - ``INJECT`` armed and two writes to its table in one cycle
     - cannot happen: writes to one table other than the sweep go one at a time
   * - either reset and traffic, or a register request
     - see Resets

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and are released through two-flop
synchronizers in their own domains. ``test_mode`` bypasses the synchronizers.

While ``rst_n`` is low, and for the first two rising edges of ``clk`` after it
rises, no event is taken and no verdict is given. A core reset discards the
events in flight without verdicts, clears every register of the map, the kill
bits, counters and the hazard window, and starts the initialization sweep.
From release 2.2 it sets ``KILL_ALL`` [0] instead of clearing it.
The sweep writes zero rows with their check bits into all tables and takes
2,048 cycles, with ``event_ready`` low. An event sampled while ``event_ready``
is low is answered with reason 17 at the normal latency and touches no table.

A register port reset abandons a request in flight. A write that has already
reached the core is completed, and its late acknowledge is ignored. A new
request is not passed to the core until the core has dropped its acknowledge
of the old one. The next request waits until that access is complete, which
for a ``REPAIR_COMMIT`` that is waiting for a gap in the events means until
the gap comes. Events are not affected by the register port reset.

With ``test_mode`` low, the earliest transfer that each port takes after its
reset rises is at the third rising edge of its own clock:

.. list-table::
   :header-rows: 1

   * - port
     - ignored
     - first taken
   * - events
     - ``event_valid`` while ``rst_n`` is low and at the first two rising edges
       of ``clk`` after it rises
     - an event sampled at the third rising edge of ``clk``, answered with
       reason 17 because the sweep has just begun
   * - register port
     - ``reg_req`` while ``reg_rst_n`` is low and at the first two rising edges
       of ``reg_clk`` after it rises
     - a request seen at the third rising edge of ``reg_clk``, which then waits
       as any other while the core is not ready or still shows the
       acknowledge of an abandoned request

A request that is raised after ``reg_rst_n`` rises and dropped again before
the third edge is therefore not taken, changes nothing and gets no
acknowledge.

A core reset during a register request holds the request until the core is
ready again, and then carries it out against the reset registers. An access
that the core had already completed when the reset arrived may have its
acknowledge on the way to ``reg_clk``, and the outcome then shows in when
``reg_ack`` rises:

.. list-table::
   :header-rows: 1

   * - ``reg_ack`` rises
     - the access
   * - after ``event_ready`` rises
     - is made after the sweep, against the reset registers, so a write that
       the core had completed before the reset is made twice
   * - before ``rst_n`` falls, or while it is low
     - was made once, before the reset, which undoes a write
   * - after ``rst_n`` rises and before ``event_ready`` does
     - was made before the reset, and may or may not be made again after the
       sweep

``reg_ack`` rises while the core is in reset or initializing only for a
request raised before ``rst_n`` fell, and no later than the fourth rising edge
of ``reg_clk`` after it fell. The last row needs a core reset shorter than
about four ``reg_clk`` periods.
