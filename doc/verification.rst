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
     - limit and symbol commits, kill bits, every counter, write-clears, unmapped and write-only addresses, bits that read as zero
   * - ``ecc``
     - single and double errors in each table, scrubs, poison and repair, the poison word over arbitrary data, a scrub racing a commit, an injection that must flip only one of two back-to-back writes, repairs between events
   * - ``reset_core``
     - a core reset in mid-traffic, an event in the first cycle after it, the window and registers cleared, a request made during the reset
   * - ``reset_reg``
     - a register port reset in mid-request and in mid-traffic, an access in the first cycle after it
   * - ``init``
     - events from the first cycle after the core reset through the sweep, a request during the sweep

Every run checks each verdict at exactly seven cycles and prints the largest
latency it saw as ``FIGURE latency_cycles``. The workload prints ``FIGURE
events_per_kcycle``. RTL assertions check in every run that no event forwards
past a write-back that has not landed, that no SRAM is touched in reset, that
one table takes one write at a time, and that ``reg_ack`` never rises in reset.

Results
-------

From the whole sign-off run on run R12 (commit a26e285, 16 rules), which
passed:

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

At 16 rules a sixth mutant first survived: ``inject_used`` stuck at 0 in the
gate that closes an armed injection, which lets one injection flip two limit or
symbol writes in consecutive cycles. The case ``ecc/injection_hits_one_write``
now arms an injection against a commit and a waiting scrub at 16 offsets in
each of three sweeps and catches it. The bar of 26 is met with no margin.

Survivors and gaps
------------------

The mutants that survive, each read against the RTL:

* ``u_table_access.state_enable[0]`` stuck at 1 and the reset term of
  ``position_enable`` stuck at 1 turn an SRAM on while it is idle or in reset.
  The extra reads are never used, so no port shows them.
* ``u_reg_reset_sync.stage1_q`` stuck at 1 shortens the release of the
  register port reset by one cycle, which no port timing pins down.
* The enable of a counter's clock gate stuck at 1 clocks the counter in every
  cycle, which changes power but not function.
* ``count_q != '1`` stuck at 1 in a rule unit removes the saturation of its
  counter, which only 2^32 rejects would show.

What the testbench does not reach: counter saturation at 2^32, a write to
``INJECT`` in the same cycle as the write that uses the earlier arming, a write
made twice when a core reset lands between the core's acknowledge and
``reg_ack``, and a kill against an order in flight other than one sampled
before the request. Whether ``ecc/scrub_races_commit`` hits the race itself is
not visible at the ports; 24 limit and 12 symbol offsets were swept, and the
commit won every time.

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

Each of these is seen to fail on a bad input (``make scan-shift-fails``,
``make four-state-fails``, ``make grade-rules-fails``).
