Verification
============

The block is verified at its ports, against a reference model written from
the interface note, by a testbench that nobody who wrote the RTL wrote. The
model (``model/exposure_model.py``) is sequential: it applies events one by one
in arrival order, so any difference that the pipeline's spacing of events could
make shows up as a mismatch. The case generator (``model/generate_cases.py``)
writes every stimulus and every expected verdict and register value into the
case files under ``tests/cases``, and the testbench (``tb/exposure_bank_tb.sv``)
plays one file per run.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - ``workload``
     - 3,000 events at a gap of two cycles, a third on hot accounts and symbols, with limits loaded so that most pass; measures the throughput and gives the activity for power
   * - ``hazards``
     - back-to-back events on every row kind at gaps 2, 3 and 4, accepted-rejected-accepted on one account, allocation in one set at gaps 2 to 6 up to a full set, freed ways taken again at gaps 2 to 8, random gaps on a few rows
   * - ``rules``
     - every rule at, just under and just over its limit from zero, negative and near-full accumulators, band rules, the enable mask, shifts and saturation, partial fills and cancels ending at zero, the range checks
   * - ``regport``
     - limit and symbol commits, kill bits, every counter, write-clears, unmapped and write-only addresses, bits that read as zero, a kill and its release racing orders at a gap of two (below)
   * - ``ecc``
     - single and double errors in each table, scrubs, poison and repair, the poison word over arbitrary data, a scrub racing a commit, an injection that must flip only one of two back-to-back writes, repairs between events
   * - ``inject``
     - a write to ``INJECT`` swept across the state write-back that takes the earlier arming (below)
   * - ``reset_core``
     - a core reset in mid-traffic, an event in the first cycle after it, the window and registers cleared, a request made during the reset, a core reset swept across a register write in mid-traffic (below)
   * - ``reset_reg``
     - a register port reset in mid-request and in mid-traffic, an access in the first cycle after it, stray requests before the port leaves its reset (below)
   * - ``init``
     - events from the first cycle after the core reset through the sweep, a request during the sweep

Every run checks each verdict at exactly seven cycles and prints the largest
latency it saw as ``FIGURE latency_cycles``. The workload prints ``FIGURE
events_per_kcycle``. RTL assertions check in every run that no event forwards
past a write-back that has not landed, that no SRAM is touched in reset, that
one table takes one write at a time, and that ``reg_ack`` never rises in reset.

Races with the register port
----------------------------

Where the interface note lets an event see either the old or the new value of
a register write, the case names both outcomes. While such a write is posted,
the case generator runs every event on two models, one that takes the write
after all the racing events and one that takes it before them, and gives each
racing event both verdicts. The testbench classes a racing event at the edge
that samples it:

* before ``reg_req`` of the write rose, it must give the first verdict
* after ``reg_ack`` rose, it must give the second
* in between, it may give either

An event linked to a racing one must follow what that event was seen to do,
and a read after the race can name two values in the same way. Racing events
are chosen so that either outcome leaves the rows alike, and the generator
checks that both models agree again, counters cleared, before it drops one.
Each run prints how many racing events fell in each class.

* ``regport`` sets and then releases the kill bit of account 40 at nine phases
  of the request against the event train. Each phase runs twelve groups of an
  order over its quantity limit (rule 1 or killed), an order within it
  (accepted or killed) and the order's cancel (accepted, or no position when
  the order was killed). The wait for the acknowledge fails when no racing
  event was sampled after it. In the function checks below the run classed
  20 events before the request, 217 between and 195 after the acknowledge.
* ``inject`` arms ``INJECT`` for state rows, posts a new arming for limit rows
  up to three core cycles before ``reg_req`` rises, and sends one ack one to
  four cycles after the post, 72 rounds in all. It then reads ``INJECT``,
  which must hold the written value with its armed bit, counts the state row's
  corrected error (one when the ack took the earlier flip, none when it came
  after the write) and checks that the next limit commit takes the new flip.
* ``reset_core`` posts a write of ``GLOBAL_LIMIT`` 11 in mid-traffic and
  lands a core reset 1 to 48 cycles after it, with a reset of about 40 cycles,
  and again at 13 to 35 cycles with a reset of three cycles. The read after
  the sweep must find the written value when ``reg_ack`` rose after
  ``event_ready``, the reset value when it rose before ``rst_n`` fell or while
  it was low, and either when it rose in between. The check that ``reg_ack``
  does not rise while the core is in reset or initializing lets it rise only
  for a request raised before ``rst_n`` fell, up to the fourth edge of
  ``reg_clk`` after. In the function checks below the run counted 28 writes
  made once, 12 made again and 12 either way, and 40 acknowledges while the
  core was in reset or initializing, the latest at the third edge of
  ``reg_clk`` after ``rst_n`` fell.
* ``reset_reg`` raises a stray write after the release of ``reg_rst_n`` and
  drops it so that the port sees it at the first edge, the second or both,
  and then reads the register, with reset lengths of one to three cycles and
  in mid-traffic. A read raised just before the third edge checks the first
  edge that takes a request.

Results
-------

Before these cases, from the whole sign-off run of run R12 (commit a26e285, 16
rules), which passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 8 runs pass in about 1 s of simulation, latency 7 cycles, 500.0 events per thousand cycles
   * - gatesim
     - the 8 runs pass on the synthesized and the final netlist, from three random starts and from all ones
   * - coverage
     - 99.7% of lines and 99.1% of branches
   * - mutants
     - 26 of 30 caught, and 19 of 20 in control logic

The testbench, cases and model did not change between a26e285 and f03ecb9.

With them, from the function checks (design, bench, coverage and mutants) on
the changes over commit f03ecb9:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - passes
   * - bench
     - 8 of 9 runs pass, in 2.6 s of RTL simulation for all nine; ``inject`` fails with 32 mismatches; latency 7 cycles, 500.0 events per thousand cycles
   * - coverage
     - not scored, because a run fails
   * - mutants
     - not scored, because ``inject`` fails with no mutant on

The failing run showed an RTL fault, described below. With the fix in
``reg_map``, the function checks on the working tree over commit 7c9a97a gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design
     - passes
   * - bench
     - 9 runs pass in 2.9 s of RTL simulation, latency 7 cycles, 500.0 events per thousand cycles
   * - coverage
     - 99.7% of lines and 99.1% of branches
   * - mutants
     - 27 of 30 caught, and 19 of 20 in control logic

The mutant newly caught is ``u_reg_reset_sync.stage1_q`` stuck at 1, by
``reset_reg``: it lets the port take the stray write at the second edge after
the release. The nine runs take 2.9 s of the bench's 40 s. The whole
sign-off run of the release run R15 (commit ff97ae7) repeated these scores and
ran the nine runs on the synthesized and the final netlist as well (gatesim,
18 of 18 items passed).

Fault found after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the frozen RTL, ``inject`` failed in 16 of its 72 rounds: ``INJECT`` read
0x00050028 after 0x00150028 was written and acknowledged, so the new arming
was lost, and the next limit commit was not flipped. The register write
landed in the core at the edge where the ack's state write-back took the
earlier arming. ``inject_used`` reports a flip one cycle after it, and
``reg_map`` gave the write priority over it only in that later cycle, so the
pulse then cleared the armed bit that the write had just set. The interface
note requires the earlier flip to be applied and ``INJECT`` to keep the
written value, armed bit included.

``reg_map`` now registers a write to ``INJECT`` for one cycle and ignores the
``inject_used`` pulse that follows it. A write in the cycle of the pulse kept
its armed bit already. This is the only change to the RTL since the freeze.

Earlier, at 16 rules, a sixth mutant first survived: ``inject_used`` stuck at 0
in the gate that closes an armed injection, which lets one injection flip two
limit or symbol writes in consecutive cycles. The case
``ecc/injection_hits_one_write`` arms an injection against a commit and a
waiting scrub at 16 offsets in each of three sweeps and catches it.

Survivors and gaps
------------------

The mutants that survive, each read against the RTL:

* ``u_table_access.state_enable[0]`` stuck at 1 and the reset term of
  ``position_enable`` stuck at 1 turn an SRAM on while it is idle or at the
  first edge of a core reset, where a pending write-back or read gets through.
  The sweep rewrites every word before any read, and read data are captured
  only after a read of the event's own, so no port shows them. The sign-off's
  proof logs for both (``spread``) show a difference first at cycle 2,056
  from a zero start, just after the first sweep, and the check did not set
  them aside as idle RAM pins. A write-back let through at the first edge of
  a core reset fits that cycle.
* The enable of a counter's clock gate stuck at 1 clocks the counter in every
  cycle, which changes power but not function.
* ``count_q != '1`` stuck at 1 in a rule unit removes the saturation of its
  counter, which only 2^32 rejects would show at the ports. The unit check
  ``make counter-saturation`` (Own checks) catches it.

What the testbench does not reach:

* Counter saturation at 2^32. A counter can only be cleared through the
  port, so reaching its top takes 2^32 counted events, over five seconds of
  core time. The unit check ``make counter-saturation`` covers it below the
  ports.
* The SRAM pins. The RTL assertion that no SRAM is enabled in reset is
  checked in every bench run on the RTL, but the mutation check reads the RTL
  with its assertions left out and simulates the flattened mutated design, so
  in a mutant run nothing looks at the macro pins. The testbench sees only the
  ports and may not reach inside the design, and no port shows an SRAM that
  is enabled while idle, or at the first edge of a core reset: any word then
  written is rewritten by the sweep before it can be read, and the extra
  read data are never captured.
* Whether ``ecc/scrub_races_commit`` hits the race itself is not visible at
  the ports; 24 limit and 12 symbol offsets were swept, and the commit won
  every time. Whether a stray request is ignored and the third edge takes the
  next one is visible, but which edge took a request that was held through
  the release is not.

Review draws of mutants
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws its 30 mutants, and 20 in control logic, with one fixed seed,
and ``--seed`` draws others for a review. After the release run R41 we ran the
mutation check alone with seeds 1 to 8 on the release 2.2 copy and seeds 1 to
4 on release 1.0, each on R41's build and into a folder of its own
(``signoff run ... --only mutants --seed N``). The bars are 26 of 30 and 14 of
20. Four of the eight draws on 2.2 and two of the four on 1.0 miss the first:

.. list-table::
   :header-rows: 1

   * - seed
     - 2.2, all
     - 2.2, control
     - 1.0, all
     - 1.0, control
   * - sign-off draw (R41)
     - 27 of 30
     - 19 of 20
     - 27 of 30
     - 19 of 20
   * - 1
     - 25 of 30, missed
     - 16 of 20
     - 25 of 30, missed
     - 17 of 20
   * - 2
     - 25 of 30, missed
     - 20 of 20
     - 24 of 30, missed
     - 20 of 20
   * - 3
     - 27 of 30
     - 17 of 20
     - 27 of 30
     - 15 of 20
   * - 4
     - 26 of 30
     - 15 of 20
     - 26 of 30
     - 15 of 20
   * - 5
     - 26 of 30
     - 18 of 20
     - not run
     - not run
   * - 6
     - 27 of 30
     - 18 of 20
     - not run
     - not run
   * - 7
     - 25 of 30, missed
     - 19 of 20
     - not run
     - not run
   * - 8
     - 22 of 30, missed
     - 20 of 20
     - not run
     - not run

So the testbench meets the mutant bars on the sign-off draw, but not on
every draw, and the margin of the sign-off draw (27 of 30) is not typical of
the testbench. One drawn mutant of the eight draws on 2.2 lies in the logic
that ``eco22/rtl.patch`` adds (seed 6: ``capture_valid`` stuck at 0 in the
error kill's register), and it was caught.

The 51 survivors of the eight draws on 2.2 were read, not each proved or
classified. About a quarter are of the kinds listed above, or change only
power or test mode: clock gate enables and SRAM chip enables stuck at 1, an
extra symbol read, ``test_mode`` stuck at 0. Among the rest are values that
the cases do not reach and that a port would show:

* single bits of counters and limit registers stuck or inverted
  (``g_rule[7]`` count bit 9, ``g_counter[5]`` bit 18, ``g_margin[13]``
  margin bit 16, ``g_margin[14]`` bit 32, ``g_kill[5]`` kill bit 25 stuck at
  1, one ``RULE_SHIFT`` bit)
* the clear of ``REASON_COUNT`` 14, the clear logic of ``REASON_COUNT`` 4 and
  16, the reset term of two rule counters' clock gates, and the writes of
  per-account kill word 10
* bit 24 of the notional multiplier's first partial sum, the saturation of a
  shifted limit (``|shifted[62:41]``), the reject of one rule in the verdict
  merge
* single data and syndrome bits of the SECDED decoders of the state, symbol,
  limit and position tables, which the injected errors do not cover bit by
  bit
* three uncorrectable reads in one cycle (bit 2 of ``uncorrectable_add``),
  the sweep's short path, one bit of the limit address, a position hazard
  flag stuck at 1, the reset of the register port's acknowledge synchronizer

These are gaps of the testbench, which releases 1.0 to 2.2 share, and are
open. The released testbench is locked, so closing them needs cases in a
patch of a later release.

A four-state simulation that holds ``rst_n`` low from time zero, with no
falling edge, fires the no-SRAM-in-reset assertion of ``table_access`` at the
first clock edge, because the reset synchronizer's output is still unknown
then. The testbench and the four-state check start the resets with a falling
edge. In hardware the asynchronous clear acts on the level.

Own checks
----------

* ``make scan-shift`` flushes a pattern through all sixteen chains of the
  stitched netlist and checks the chain rules.
* ``make four-state`` runs the RTL and the synthesized netlist from all-unknown
  flops and memories and finds no unknown control output after the resets.
* ``make grade-rules`` holds the constraints as the sign-off read them to the
  grade's derates and clock transition limit.
* ``make counter-saturation`` runs the register map alone, with one rule
  unit as rule 5, in a unit testbench. It forces each of the ten counters of
  the register map and the rule unit's reject counter to just below the top,
  counts across it (the two error counters, which add up to 7 a cycle, by
  each step from 1 to 7 landing on the top, one past it, from one below and
  from the top), and checks every cycle against a model and through the register
  read path that each holds at 2^32 - 1, and that a clear returns it to 0. The
  patches of releases 1.1 and 2.2 leave this logic as it is, and the check also
  passed on both patched copies. It reaches inside the design by name, so it
  is a unit check and not part of the testbench.

* ``make views-check`` reads the hand-off views back: the abstract against
  the routed layout, each timing model in a parent against the routed block
  and the port budgets, the netlist and GDS against what the sign-off run
  read, and the handed-off constraints against the grade rules. The
  integration notes give what each compares.

Each of these is seen to fail on a bad input (``make scan-shift-fails``,
``make four-state-fails``, ``make grade-rules-fails``,
``make counter-saturation-fails``, ``make views-check-fails``). The bad inputs
of the saturation check are a rule unit with ``count_q != '1`` stuck at 1, the
surviving mutant above, and a register map without its carry test.

Release 1.1
-----------

Release 1.1 adds the firm-wide kill register ``KILL_ALL`` (interface note,
Firm-wide kill) as an ECO on release 1.0. The released RTL, testbench, model
and case generator stay as they are. Each change is a patch in ``eco/`` that
make applies to a copy under ``build/eco/src``:

* ``eco/rtl.patch`` adds the register to ``reg_map`` and ORs it into the kill
  bit that ``table_access`` takes at the index stage
* ``eco/model.patch`` adds the register to the model, with two self-tests, and
  the new cases to the generator
* ``eco/tb.patch`` makes the testbench read its cases from
  ``build/eco/src/tests/cases``

The target ``eco-cases`` in ``eco/cases.mk`` runs the patched model's
self-test and writes the release 1.1 cases beside the patched sources. The
committed ``tests/cases`` stay those of release 1.0.

We added no run. The new cases sit in the runs that hold their release 1.0
counterparts, and ``hazards``, ``rules``, ``ecc``, ``inject`` and ``init``
play case files identical to those of release 1.0. The released ``regport``
case writes all ones to 0x0210 as an unmapped address. Played in the simulator
against the patched RTL, it fails from that write on, with 314 mismatches,
because the write sets ``KILL_ALL``. The patched case uses 0x0211 instead.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - case
     - covers
   * - ``regport``
     - reset values, writable fields
     - ``KILL_ALL`` reads 0 after reset. Written with all ones, 0x5A5A5A5A
       and 0, it keeps bit 0 only.
   * - ``regport``
     - unmapped addresses
     - 0x0211, beside the new register, takes the place of 0x0210.
   * - ``regport``
     - ``firm_kill``
     - With ``KILL_ALL`` set, buys and sells on accounts 0, 1, 94, 161, 255,
       256, 334, 447, 510 and 511 get reason 20, also where a way would be
       allocated or the product is out of range. Acks, fills and cancels on
       the same accounts pass and change state, so a later fill over the rest
       gets 23. Malformed orders (reserved bit, zero quantity, one cycle
       after) keep 18, and orders on an uncorrectable limit or symbol row keep
       19. The case reads ``KILL_ALL`` back and ``REASON_COUNT`` 0, 18, 19, 20
       and 23. Orders pass again once it is cleared, and probes read the
       accumulators back.
   * - ``regport``
     - ``firm_kill_with_account_kills``
     - With ``KILL`` bits set on accounts 94 and 511, their orders get 20
       under ``KILL_ALL`` and after it is cleared, while account 0 trades
       again. Clearing the bit of account 94 under ``KILL_ALL`` still rejects
       its orders.
   * - ``regport``
     - ``firm_kill_races_orders``
     - ``KILL_ALL`` is set and then cleared while orders on accounts 0, 170,
       341 and 511 run at a gap of two. The post is placed at each of the
       eight core cycles of the ``reg_clk`` period, so the orders reach from
       before ``reg_req`` rises to after ``reg_ack`` rises. Each group has an
       order over its quantity limit (rule 1 or 20), an order within it (0 or
       20), its cancel (0, or 22 after a killed order) and an order on account
       300, whose own ``KILL`` bit gives 20 either way.
   * - ``regport``
     - ``firm_kill_repair``
     - With ``KILL_ALL`` set, the state row of account 120 takes a double
       error, so its next order and ack get 19. The repair of the row through
       ``REPAIR_COMMIT`` is acknowledged under ``KILL_ALL``. After it an ack
       and a fill on the row pass, an order gets 20 and a cancel over the rest
       gets 23. Once ``KILL_ALL`` is cleared, an order on the account is
       accepted and probes read the repaired accumulators back.
   * - ``reset_core``
     - ``firm_kill_cleared``
     - ``KILL_ALL`` is set on a loaded account, and a core reset comes in the
       middle of its killed orders. After the sweep ``KILL_ALL`` and
       ``REASON_COUNT`` 20 read 0, an order fails rule 1 on the zeroed limits,
       and it is accepted once limits and prices are loaded again.
   * - ``reset_reg``
     - ``firm_kill_kept``
     - Register port resets alone, in the middle of a read of ``KILL_ALL``,
       with an abandoned write of the value it holds, and in mid-traffic leave
       it set and the orders killed.
   * - ``workload``
     - ``toggle_kill_all``
     - ``KILL_ALL`` is set and cleared twice within the 3,000 events at a gap
       of two, posted with no pause in the traffic. While each write is in
       flight, 60 acks, fills and cancels run, whose verdicts do not depend on
       it, and the new orders after it see the new value.

The race is checked as described under Races with the register port. In the
function checks below, ``regport`` classed 39 racing events before the
request, 362 between and 415 after the acknowledge, over the per-account race
and ``firm_kill_races_orders`` together.

Results
~~~~~~~

From the ECO's whole sign-off run R18 on commit 0a0152f, with every case
above including ``firm_kill_repair``:
``signoff run signoff/exposure_bank_eco.toml -j 8 --record`` (ECO run
record). Its coverage and mutant figures equal those of the function checks
made while the cases were written, from the same mutant draw, and its bench
took 2.8 s of RTL simulation.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (above)
     - release 1.1
   * - lock
     - passes
     - passes, so the released RTL and testbench are unchanged
   * - design
     - passes
     - passes
   * - bench
     - 9 runs pass in 2.9 s of RTL simulation, latency 7 cycles, 500.0 events
       per thousand cycles
     - 9 runs pass in 2.8 s of RTL simulation, latency 7 cycles, 500.0 events
       per thousand cycles
   * - coverage
     - 99.7% of lines and 99.1% of branches
     - 99.7% of lines (640 of 642) and 99.1% of branches (225 of 227)
   * - mutants
     - 27 of 30 caught, and 19 of 20 in control logic
     - 27 of 30 caught, and 19 of 20 in control logic
   * - gatesim
     - 18 items pass
     - 18 items pass: every run on the resynthesized netlist and on the ECO
       layout's netlist

The survivors on the patched RTL are the four of release 1.0, for the reasons
given under Survivors and gaps:

* ``u_table_access.state_enable[0]`` stuck at 1 (``table_access.sv`` line 429
  of the patched copy)
* the reset term of ``u_table_access.position_enable`` stuck at 1 (line 443)
* the enable of the clock gate of ``u_reg_map.g_counter[0]`` stuck at 1
  (``reg_map.sv`` line 423)
* ``count_q != '1`` stuck at 1 in the rule unit ``g_rule[5]``
  (``rule_unit.sv`` line 36)

None of the 30 drawn mutants lies in the logic that the patch adds. We
therefore planted four faults in it by hand, in a scratch copy of the patched
RTL, and played the four runs with new cases in the simulator. Each fault
failed at least two runs:

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
   * - ``KILL_ALL`` not ORed into the kill bit
     - ``workload``, ``regport``, ``reset_core``, ``reset_reg``
   * - no reset of ``KILL_ALL``
     - ``reset_core``, ``reset_reg``
   * - ``KILL_ALL`` reads as zero
     - ``regport``, ``reset_reg``
   * - ``KILL_ALL`` written at 0x0211
     - ``workload``, ``regport``, ``reset_core``, ``reset_reg``

The four-state reset simulation runs on the patched RTL and on the ECO
layout's netlist, whose patch was written by hand (``make eco-four-state``),
and passed on R18's layout.

Release 2.0
-----------

The 876.56 MHz grade runs release 1.1's RTL, testbench and cases from the
same patched copy, so we added no case. Its sign-off runs the bench,
coverage and mutants on that copy at the grade's period, simulates the
grade's synthesized and routed netlists, and proves the routed netlist equal
to the RTL. From the grade's whole sign-off run R21:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 13 of 13 items, latency 7 cycles, 500.0 events per 1,000 cycles
   * - coverage
     - 99.7% of lines, 99.1% of branches
   * - mutants
     - 27 of 30 killed, 19 of 20 control mutants killed
   * - gate-level simulation
     - 18 of 18 items
   * - equivalence and RTL against the netlist
     - pass, with scan held off

The mutant survivors are those of release 1.1, because the RTL and cases are
the same. ``make GRADE=28g four-state`` runs the four-state reset simulation
on the patched RTL and on the grade's routed netlist, and ``make GRADE=28g
scan-shift`` shifts every chain of that netlist. Both passed on R21.

Release 2.1
-----------

The base runs the same RTL, testbench and cases as release 2.0, so we added
no case. The spare gates drive nothing and the spare flops drive only the
next scan input, so the function is unchanged. From the base's whole sign-off
run R27:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 13 of 13 items, latency 7 cycles, 500.0 events per 1,000 cycles
   * - coverage
     - 99.7% of lines, 99.1% of branches
   * - mutants
     - 27 of 30 killed, 19 of 20 control mutants killed
   * - gate-level simulation
     - 18 of 18 items
   * - equivalence and RTL against the netlist
     - pass, with scan held off
   * - structure
     - 6 of 6 items, with the open spare outputs and the tied spare inputs

``make GRADE=28s scan-shift`` shifted every chain of R27's routed netlist,
spare flops included (7,588 scan flops in 16 chains, none wrong), and
``make GRADE=28s four-state`` passed on the patched RTL and on that netlist.
``make GRADE=28s spare-reach`` passed on R27's final DEF and
``make spare-reach-fails`` shows the check refusing a hand-written placement
with a gate 45 um from every cluster and a ``reg_clk`` register whose only
spare flop is far away.

Release 2.2
-----------

Release 2.2 makes ``KILL_ALL`` fail closed (interface note, Fail-closed kill):
a core reset sets it, and every counted uncorrectable read sets it together
with its new error bit. The RTL, testbench, model and case generator of
release 1.1 stay as they are. The patches in ``eco22/`` are applied after
those in ``eco/`` to a copy under ``build/eco22/src`` (``make eco22-src``),
and ``make eco22-cases`` runs the patched model's self-test and writes the
cases beside that copy:

* ``eco22/rtl.patch`` adds the error bit and the error input to ``KILL_ALL``
  in ``reg_map``
* ``eco22/model.patch`` gives the model the new reset value, the error bit and
  the kill that an uncorrectable read sets five cycles later in event time,
  with two new self-tests and one changed for the reset value (16 in all),
  and gives the generator the patched and the new cases
* ``eco22/tb.patch`` makes the testbench read its cases from
  ``build/eco22/src/tests/cases``, and lets linked events follow the value
  that a read free to give either value gave

``signoff/exposure_bank_28s_eco.toml`` runs the function checks on that copy
through ``eco22/design.json``, which has two more runs, ``kill_errors`` and
``kill_races``.

Where the kill takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``table_access`` registers ``capture_valid`` at edge 5 of the event that read
the bad word, with the increment of ``UNCORRECTABLE_COUNT``, and ``KILL_ALL``
takes it at edge 6. The index stage of an event sampled at edge k registers
the kill bit at edge k + 2, so the first event that sees the error is sampled
five cycles after the one that read the bad word. The model's distance is
``ERROR_KILL_DISTANCE`` (5). We checked it in the simulator with the cases
generated at distances of 4, 5 and 6, in a scratch copy:

.. list-table::
   :header-rows: 1

   * - distance
     - ``kill_errors``
     - ``kill_races``
     - ``workload``
   * - 4
     - 24 mismatches
     - 419 mismatches
     - 3 mismatches
   * - 5
     - passes
     - passes
     - passes
   * - 6
     - 16 mismatches
     - 7 mismatches
     - passes

The workload's events come every two cycles, so it can't tell 5 from 6.

Outside the request, a write of ``KILL_ALL`` and an error meet in a fixed
order. ``reg_req`` rises at least 5 ns before the ``reg_clk`` edge that takes
it (the port's budget), which is more than four core periods at either clock.
The first synchronizer flop therefore takes the request at least five edges
after any event sampled before ``reg_req`` rose, and ``KILL_ALL`` changes
three edges later, at edge 8 of that event or after. The event's error lands
at edge 6.

Patched cases
~~~~~~~~~~~~~

Every case that trades after a sweep, or after a repair or reload of a row
that read as uncorrectable, now writes 0 to ``KILL_ALL`` first. The case
start writes it after the sweep, so every run begins released. ``ecc`` writes
it in six places, after its repairs and reloads and before the probes of
``poison_check_bit_flip``. ``reset_core`` writes it before
``window_cleared``, at the start of ``firm_kill_cleared`` and after that
case's own sweep, and ``init`` after its two sweeps. ``config_cleared`` reads
``KILL_ALL`` as 1 among the reset values.

We compared the listings of the 1.1 and 2.2 generators event by event for
the eight runs other than the workload. Every verdict and every read is the
same apart from the added writes, the new read in ``config_cleared``, the
read in ``firm_kill_cleared``, which now finds 1, and the read in
``firm_kill_repair``, which now finds 3 after its double error, and the new
cases at the end of ``reset_core`` and ``reset_reg``. The workload
gains errors and three releases, which draw from its random stream, so its
later events differ.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - case
     - covers
   * - ``kill_errors``
     - ``error_kills_each_table``
     - A double error in the state row of account 90, the limit row of
       account 91, way 0 and then way 1 of one position set, and symbol row
       812. For each, nine trains start with an event that reads the bad
       word (an order or ack on the row, 19, or an ack that ignores a bad
       limit or symbol row, 22) and follow with orders on account 84 at
       distances 2 to 7, and 3 and 5, 4 and 6, 2, 4 and 6. Orders at 5 or
       more get 20 and those before pass. ``KILL_ALL`` reads 3 after each
       train, and ``REASON_COUNT`` 20, ``UNCORRECTABLE_COUNT`` and
       ``ERROR_CAPTURE`` are read per table. A write of 1 reads back 1 and a
       write of 0 reads back 0. The poisoned row sets 3 again after the
       release, and after its repair or reload it passes and kills nothing.
   * - ``kill_errors``
     - ``window_replaced_read_kills``
     - A state row and a position set damaged by one event and read by the
       next at a gap of 7, where the window replaces the bad word: the verdict
       is clean, the read counts, and the order five cycles later gets 20. At
       a gap of 4 the read takes the SRAM word before the write-back, counts
       nothing and kills nothing.
   * - ``kill_errors``
     - ``corrected_reads_do_not_kill``
     - Single errors in each of the four tables: the order five cycles after
       each corrected read passes, and ``KILL_ALL`` reads 0.
   * - ``kill_errors``
     - ``repair_reads_do_not_kill``
     - A way repair reads a set whose other way is poisoned, and a state
       repair reads a poisoned row. Neither counts nor kills. The way left
       poisoned kills at the next event, and after its own repair nothing
       does.
   * - ``kill_races``
     - ``kill_races``
     - The state row of account 130 is poisoned. A write of 0 to
       ``KILL_ALL`` is posted at each of the eight core cycles of the
       ``reg_clk`` period, with an ack on the row 1 to 52 cycles after the
       post, and a write of 1 at two phases every third cycle, 452 rounds
       in all. The ack is the racing event and the read of ``KILL_ALL``
       after the write names the written value and 3. The order on another
       account five cycles after each ack must get 20. In every fourth round
       a linked order and its cancel follow the value that the read gave.
   * - ``reset_core``
     - ``fail_closed_after_reset``
     - An error sets 3, and a core reset comes in mid-traffic. After the
       sweep ``KILL_ALL`` reads 1, and with no write new orders on accounts 0,
       73, 146, 219, 292, 365, 438 and 511 get 20 on zeroed and on loaded
       limits. Acks, fills and cancels on rows loaded through
       ``REPAIR_COMMIT`` pass. After a write of 0 the orders pass, and probes
       read the accumulators back.
   * - ``reset_core``
     - ``error_meets_core_reset``
     - A core reset 0 to 8 cycles after an ack reads a poisoned row, before
       and after its error lands. ``KILL_ALL`` reads 1 after each sweep.
   * - ``reset_core``
     - ``kill_release_meets_reset``
     - 16 rounds of ``reset_meets_register_write`` with a write of 0 to
       ``KILL_ALL``. The read after the sweep names 1 and 0, chosen by when
       ``reg_ack`` rose, and a linked order gets 20 or fails rule 1 on the
       zeroed limits.
   * - ``reset_reg``
     - ``error_kill_kept``
     - Register port resets alone, in the middle of a read of ``KILL_ALL``,
       and in mid-traffic keep 3. An ack on a poisoned row during a port reset
       kills the order five cycles later and not the one at three. After a
       core reset, a port reset keeps 1.
   * - ``workload``
     - errors and releases
     - A poisoned state row is read at events 500, 1,700 and 2,700, and each
       kill is released 150 events later as ``toggle_kill_all`` does, with
       60 acks, fills and cancels racing the write.

We also played the cases against release 1.1's RTL in the simulator. Six runs
fail there: ``workload`` (244 mismatches), ``regport`` (1), ``reset_core``
(52), ``reset_reg`` (16), ``kill_errors`` (97) and ``kill_races`` (533).

Results
~~~~~~~

From the function checks on the working tree with the patches above
(``signoff run signoff/exposure_bank_28s_eco.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/h1-function``):

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (R18)
     - release 2.2
   * - lock
     - passes
     - passes
   * - design
     - passes
     - passes, 11 runs
   * - bench
     - 9 runs pass in 2.8 s of RTL simulation, latency 7 cycles, 500.0 events
       per thousand cycles
     - 11 runs pass in 3.8 s of RTL simulation, latency 7 cycles, 500.0
       events per thousand cycles
   * - coverage
     - 99.7% of lines (640 of 642) and 99.1% of branches (225 of 227)
     - 99.7% of lines (646 of 648) and 99.1% of branches (226 of 228)
   * - mutants
     - 27 of 30 caught, and 19 of 20 in control logic
     - 27 of 30 caught, and 19 of 20 in control logic

The runs printed these race counts:

* ``kill_races`` classed 26 acks before the request, 344 between and 82
  after the acknowledge. Of the reads after an ack between, 12 gave the
  written value and 332 gave 3.
* ``reset_core`` counted 39 accesses made once, 18 made again and 14 either
  way. Before ``kill_release_meets_reset`` was added the run counted 32, 13
  and 11 in a scratch run, so the write of 0 was made again after the sweep,
  and released the kill, in five of its rounds.
* ``workload`` kept 500.0 events per thousand cycles and 7 cycles of latency
  with the three errors and seven writes of ``KILL_ALL`` in its traffic.

In a scratch copy of ``reg_map`` with a display, we counted 9 cycles of
``kill_races`` in which an error and the write of ``KILL_ALL`` reach the
register together, where the register map's assertion holds that both bits
are set, and 69 errors that set the kill while ``reg_ack`` of a write of 0 was
high.

The survivors are the four of release 1.1, for the reasons given under
Survivors and gaps:

* ``u_table_access.state_enable[0]`` stuck at 1 (``table_access.sv`` line 429
  of the patched copy)
* the reset term of ``u_table_access.position_enable`` stuck at 1 (line 443)
* the enable of the clock gate of ``u_reg_map.g_counter[0]`` stuck at 1
  (``reg_map.sv`` line 433)
* ``count_q != '1`` stuck at 1 in the rule unit ``g_rule[5]``
  (``rule_unit.sv`` line 36)

None of the 30 drawn mutants, nor of the 20 in control logic, lies in the
logic that ``eco22/rtl.patch`` adds. We therefore planted seven faults in it
by hand, in a scratch copy of the patched RTL without the new assertion, and
played all eleven runs in the simulator. Each fault failed at least one run:

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
   * - ``capture_valid`` left out of the clock gate's enable
     - ``workload``, ``regport``, ``reset_core``, ``reset_reg``,
       ``kill_errors``, ``kill_races``
   * - an error sets [1] and leaves [0]
     - ``workload``, ``reset_core``, ``reset_reg``, ``kill_errors``,
       ``kill_races``
   * - a core reset clears [0]
     - ``reset_core``, ``reset_reg``
   * - a core reset leaves [1]
     - ``reset_core``, ``reset_reg``
   * - a write leaves [1]
     - ``regport``, ``kill_errors``, ``kill_races``
   * - [1] reads as zero
     - ``regport``, ``reset_core``, ``reset_reg``, ``kill_errors``,
       ``kill_races``
   * - a write wins over an error in the same cycle
     - ``kill_races``, with 9 mismatches, one at each meeting

At the ports the last fault shows only in the order five cycles after the
ack. The assertion checks the choice in every run on the RTL.

The whole sign-off of the fixed layout, R39 (fix's run record), ran the same
checks on the committed patches and added the rest. ``gatesim`` passed all
eleven runs on the resynthesized netlist and on the fixed layout's netlist
(22 items), from three random starts and from all ones, so the gate-level
fix reads ``KILL_ALL`` as 1 after a core reset and kills the event at n + 5.
``equiv`` proved the fixed layout equal to the patched RTL resynthesized at
1.1408 ns, and ``rtl`` passed against the patched RTL (6,816 of 7,501 next
states proved, the rest over 64 random runs of 20,000 cycles). ``make four-state``
(``build/checks/eco22/four_state``) and ``make scan-shift`` passed on the
fixed netlist, with the chains of the base (490 to 577 flops on ``clk``, 123
on ``reg_clk``). The five function checks of CI on this copy took 3.5 minutes
with four jobs in a trial on the working tree.

The release run R41 on commit ce57e3d repeated these checks from a clean
clone with the same results: bench 15 of 15, coverage 99.7% and 99.1%,
mutants 27 of 30 and 19 of 20 with the same four survivors, ``gatesim`` 22
of 22, ``equiv`` and ``rtl`` passing, and ``make four-state`` and
``make scan-shift`` passing on the fixed netlist.
