Design review
=============

The plan of the exposure bank was reviewed twice against the requirements
alone, before design work, by working concrete cases through it. Each fault
below was shown by a failing case. The table gives the fix now in the
specification and the test or run that covers it. Tests are named as
``RUN/CASE``, where RUN is the testbench run (``+test=RUN``) and CASE the case
name in the case generator.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Account 5 at 1,000. A new buy of 200 is accepted and commits 1,200. B, two cycles later, forwards 1,200, fails rule 5 and commits its stale read of 1,000, which C then forwards.
     - serious
     - a rejected event commits the forwarded old row
     - ``hazards/accept_reject_accept`` at gaps 2, 3 and 4
   * - 2
     - A allocates way 0 of set S and commits. B on the same pair, or another pair of S, two cycles later compares tags on its stale read, sees way 0 free and duplicates or overwrites A's way.
     - serious
     - tag compares and the free-way choice use the forwarded word in the forward stage
     - ``hazards/same_set_allocation`` at gaps 2 to 6, with a full set
   * - 3
     - A new buy of 3 at 1.5 adds a rounded 4, three fills of 1 take 1 each, and 1 of open notional is left with no order open.
     - serious
     - prices in integer ticks, N exact, a new order whose N does not fit 40 bits is rejected
     - ``rules/partial_fills_to_zero``
   * - 4
     - A flat account with long limit 20,000 buys 25,000. The margin wraps modulo 2^40 and passes. A sell fill takes buying power used below zero, and every buy is then blocked.
     - serious
     - buying power used and net position are two's complement, results and limits compared signed at 42 bits
     - ``rules/limits_at_edges`` from zero, negative and near-full accumulators
   * - 5
     - A double error on account 5 rejects the event, but the write-back re-encodes the damaged data, and three commits later events pass on corrupt state.
     - serious
     - the row is written back as the poison word, its table and address are captured, and a register command repairs it through the pipeline
     - ``ecc/double_error_persists_and_repair``
   * - 6
     - Upstream sends an event every two cycles from the release of ``rst_n``, and the events offered during the 2,048-cycle sweep get no verdict.
     - serious
     - each is answered not ready at the normal latency and touches no table
     - ``init/events_during_sweep``, ``reset_core/first_cycle_event``
   * - 7
     - A window entry holding account 5 keeps its valid bit through a core reset, because no commit opens its clock gate, and the first event after the sweep forwards the old value.
     - serious
     - every clock gate's enable includes the synchronized reset
     - ``reset_core/window_cleared``
   * - 8
     - A cancel empties way 0, but the window entry still shows it valid, so a new pair on the set is rejected within six cycles and accepted later.
     - serious
     - the way is freed by the commit select, so the window and the SRAM hold the same word
     - ``hazards/free_then_allocate`` at gaps 2 to 8
   * - 9
     - Seven chains of 1,000 flops hold 7,000 flops against about 10,500 core flops.
     - serious
     - sixteen chains, fifteen on ``clk`` and one on ``reg_clk``
     - ``make scan-shift`` through every chain, with chain lengths reported (15 of 490 or 491 flops and one of 118 in run R12)
   * - 10
     - With the band rules at 9 and 10, ``NUM_RULES`` of 8 leaves the symbol table, its decoder and its sweep serving nothing.
     - serious
     - the band rules are 3 and 4
     - synthesis at 16 rules keeps the registers of all 16 rule units and of the symbol path (its register record, run R12)
   * - 11
     - The symbol pair along the east edge from y 32 um sends its buses across the keep-out corner on M6, where the clock trunk needs room.
     - serious
     - the pair is flush with the north-east corner, its buses leave within the central channel, no bus within 25 um of the keep-out
     - ``make trunk-share`` (99.6% on M6 and M7 in run R12), and the global route's congestion report of R12, whose 245 overflowing gcell edges all lie in the central channel (x 71 to 169 um, y 94 to 136 um), none within 25 um of the keep-out
   * - 12
     - A root buffer in the central channel leaves a 140 um M4 net from the west-edge clock pin, cutting the trunk share to about 80% counted from the port.
     - serious
     - ``clk`` on M6 with the root buffer beside the pin
     - ``make trunk-share``, counting from the port (99.6% for ``clk`` in run R12)
   * - 13
     - Two stages added between the read and the forward select keep a row stale longer, and an event eight cycles behind finds the entry evicted.
     - serious
     - spare cycles go before the reads or after the check; the depth proof is in the specification
     - the missed-write assertion in the hazard window, in every run, under ``workload``
   * - 14
     - Limit and symbol rows have no event write-back, so a single error is counted again on every read.
     - minor
     - a corrected row is written back in the next free cycle; acks, fills and cancels ignore limit and symbol errors
     - ``ecc/single_error_each_table``
   * - 15
     - The error-injection mask survives a core reset, and the sweep's first write takes it.
     - minor
     - a core reset clears the mask and the sweep does not use it
     - ``reset_core/config_cleared``
   * - 16
     - Stitching by placement can separate a synchronizer's two stages or end a chain on a first stage.
     - minor
     - a first stage is followed directly by its second stage, and no chain ends on one
     - ``make scan-shift`` and ``make check-floorplan`` on the stitched design
   * - 17
     - The missed-write check cannot live in the testbench, which may not reach inside the design.
     - minor
     - an assertion in the hazard window
     - every run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An account short 1,000 with a long limit of 100 buys 500 to cover. Its result is -500, under the limit, but the margin 100 - 500 is negative and a rule that rejects on a negative margin refuses it.
     - serious
     - rules compare the signed result with the limit; no rule looks at the margin's sign
     - ``rules/short_cover_buy``
   * - S2
     - Three sells of N = 2^38, each filled before the next, take buying power used to -3 x 2^38, which wraps in 40 bits.
     - serious
     - range checks that no mask turns off: the new values stay in range, and a new order keeps buying power used minus open notional, and the net position with its open quantities, inside their fields
     - ``rules/three_sells_wrap``, ``rules/product_over_40_bits``
   * - S3
     - An event reads a limit row with a single error, software commits a new row, and the event's scrub then writes the old row over it.
     - serious
     - a pending scrub or poison write is dropped when a commit to the same row is made after the read
     - ``ecc/scrub_races_commit``
   * - S4
     - Events three cycles apart leave one empty slot, which a repair takes. The next event is one cycle behind the repair and forwards before the repair commits, so the repair is undone.
     - serious
     - an intake register ahead of the reads lets a repair see the next event, and a repair enters only with empty slots on both sides
     - ``ecc/repair_between_events``
   * - S5
     - The sign-off limits carry only 5% derates and one 100 ps slew limit, so a path that passes at 5% but fails with the 11% grade derate, or a clock net at 80 ps, would pass.
     - serious
     - the committed constraints carry the 11% late derate at the slow corner (16% on the SRAMs) and 60 ps on clock paths, and sign-off times and checks the extracted layout with them
     - ``make grade-rules``, which reads the constraints as the sign-off read them in every mode and corner and fails below 1.11, 1.16 or above 60 ps; it runs in CI and in ``make signoff``
   * - S6
     - A fixed check pattern written over arbitrary data decodes as correctable for about half of all data values, so a poisoned row can come back as valid.
     - serious
     - the poison word is zero data with check bits 0x03, whatever the data were
     - ``ecc/poison_word_arbitrary_data``

Release 1.1 change request
--------------------------

The request for the firm-wide kill was reviewed once against the interface,
the specification, the register map's RTL and the sign-off command's ECO
checks, before it was filed. Each finding below is fixed in the request as
built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The released register case writes all ones to 0x0210 as an unmapped address and expects zero. On the patched design that write sets ``KILL_ALL``, reads back 1, and the next new order is rejected with 20, so 1.0 software that sweeps the map stops all trading.
     - serious
     - 0x0210 leaves the unmapped addresses, the patched case takes 0x0211, and the interface note warns that 1.0 software must not write 0x0210
     - ``regport`` unmapped addresses and reset values in the patched bench; the released case against the patched RTL fails with 314 mismatches (verification note, Release 1.1)
   * - K2
     - "Every new order is rejected with 20" contradicts the reason order: a zero-quantity new order under ``KILL_ALL`` is malformed (18), and one on a poisoned state row gives 19.
     - serious
     - every new order not answered 17, 18 or 19 gets 20
     - ``regport/firm_kill`` with malformed and uncorrectable orders under ``KILL_ALL``
   * - K3
     - A core reset case that expects a new order to pass after the sweep cannot pass, because the sweep zeroes limits and prices, so the order fails rule 1.
     - serious
     - expect rule 1 after the sweep, then reload limits and prices and expect a pass
     - ``reset_core/firm_kill_cleared``
   * - K4
     - Following the register map's clock gate scheme adds a gate, which the frozen clock tree comparison reports as added. The flop sits by the register logic, where the nearest chain may be the ``reg_clk`` one, which the scan shift check refuses.
     - serious
     - the flop and its gate are listed under the frozen exceptions with their reason, and the flop joins the nearest chain on ``clk``
     - the ECO's ``frozen`` check (two allowed clock tree changes) and ``make scan-shift`` on the ECO netlist
   * - K5
     - A bound on rerouted nets that counts only the changed nets fails, because the router also moves neighbouring wires and can move the clock trunks. Each extra DRC draw empties its output folder.
     - minor
     - the ``nets_rerouted`` bound is set after a trial route, unneeded moves are held rather than the bound widened, and extra DRC draws run with folders of their own
     - the ECO's ``frozen`` figures and ``goals`` check, and ``make eco-drc-windows`` with the draws named in the ECO run record

Release 1.1 gate-level pass
---------------------------

The gate-level form of the change was given one more pass against the
interface and the 1.0 RTL, on the first routed trial of the ECO rather than
before the patch was written. It covered events in flight, a per-account kill
beside ``KILL_ALL``, each reset, a read of the register and the gate-level
patch itself, by reading, by directed simulations of the patched RTL and the
ECO netlist, and by evaluating the patch's cones on random states. Rows G1 to
G5 confirm the design, G6 to G10 are the faults and weaknesses it found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - case
     - severity
     - fix
     - covered by
   * - G1
     - A ``KILL_ALL`` write against orders every two cycles, at eight phases of ``reg_clk``. The kill bit is sampled at the index stage, as ``KILL`` is, and the first killed order comes at least three ``reg_clk`` edges before ``reg_ack`` rises, with exactly the timing of a write to ``KILL`` word 0.
     - none
     - none
     - ``regport/firm_kill_races_orders``
   * - G2
     - ``KILL_ALL`` with per-account bits set and cleared, and at 0x020F and 0x0211. The decodes are exact, the reasons keep 17, 18 and 19 ahead of 20, and the kill reaches new orders only.
     - none
     - none
     - ``regport/firm_kill_with_account_kills``, ``regport/firm_kill``
   * - G3
     - A core reset, with ``test_mode`` low and high, and a register port reset. The gate is open and the flop's input is 0 on every edge while the core reset is asserted, and the reset net of the patch is the synchronizer's output after the test bypass.
     - none
     - none
     - ``reset_core/firm_kill_cleared``, ``reset_reg/firm_kill_kept``, ``make eco-four-state``
   * - G4
     - A read of 0x0210, 0x0200 to 0x020F, 0x0211 and other addresses, and the acknowledge of a write to 0x0210. Only a read of 0x0210 returns ``KILL_ALL``, and writes return 0.
     - none
     - none
     - ``regport`` reset values and ``firm_kill`` read-back, and the ECO's ``equiv`` check
   * - G5
     - Each patch cell's function and each anchor's polarity, the decode over all 16 address bits, and the write strobe against ``reg_map``'s ``write_start``.
     - none
     - none
     - the ECO's ``equiv`` check against the resynthesized netlist
   * - G6
     - The ECO's repair buffered three 1.0 nets that the patch does not use, because they sat near the slew limit on the placement's estimates. After routing, one of them reached 104.7 ps at SS against 100 ps, and the ECO's own summary did not show it.
     - serious
     - repair may buffer only the patch's nets and size only its cells, the patch's nets are repaired to a 20% slew margin, and the ECO's last stage fails on any slew or load violator
     - the ECO's ``electrical`` check, and the finish stage of ``make eco-layout``
   * - G7
     - The scan join passed over a synchronizer's first stage, but the new flop goes ahead of the flop chosen, so a second stage could have been chosen and its pair split. The runner-up this time was ``u_reg_port.u_request_sync.stage2_q``, 2.6 um away.
     - minor
     - the join passes over any flop whose scan input comes from a first stage
     - ``make scan-shift`` on the ECO netlist, which refuses a split pair
   * - G8
     - The four-state check of the ECO ran on the resynthesized netlist, so the hand-written enable and reset wiring that ships was never checked for X after reset.
     - minor
     - ``eco-four-state`` runs on the ECO layout's netlist
     - ``make eco-four-state``
   * - G9
     - The write strobe NAND3 was the smallest size and was placed before its load, which left its net at the slew limit in the flow's extraction.
     - minor
     - a NAND3 of size x1, and the patch's slew margin of G6
     - the ECO's ``electrical`` check
   * - G10
     - No case ran a repair command while ``KILL_ALL`` was set. A fault that held repairs off under ``KILL_ALL`` passed every other case.
     - minor
     - a directed case repairs a poisoned state row under ``KILL_ALL``
     - ``regport/firm_kill_repair``
   * - G11
     - Chain 4 grows from 491 to 492 flops and no longer inverts, so test patterns from 1.0 do not fit 1.1.
     - minor
     - the integration notes give the chains of 1.1
     - ``make scan-shift`` on the ECO netlist

Release 1.1 review
------------------

The review of release 1.1 found a fault in the DRC coverage of the ECO
layout and one in how releases are named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Window (8, 14) of the ECO layout holds a stretch of the rerouted ``net84025`` over ``u_state_ram0``, and the sign-off draw and those of seeds 1 and 2 left it out. ``make eco-drc-windows`` then ran the kit's deck itself on a clip of the window and passed it, which copies a check that the sign-off command makes.
     - serious
     - the project's own run of the deck is removed, further seeds of the sign-off command's DRC group run on the same GDS (``make eco-drc-seeds``), and ``make eco-drc-windows`` states without gating which draws reached each window of the change, naming any window that none reached as not DRC-checked
     - the DRC draws of R18's sign-off run and seeds 1 to 8 in the ECO run record (DRC windows), which all pass and together reach 18 of the 19 windows, and seed 28 on the release run R41's rebuild of the same layout, which reaches (8, 14) and passes (ECO run record, Seed 28), and ``make eco-drc-windows-fails``
   * - E2
     - The README named the releases by the tags ``v1.0`` and ``v1.1``, which were set only in a working copy, so a clone holds no tag of that name.
     - minor
     - every release is named by its commit, and the release runs record lists each release with its grade, commit and release run
     - the releases table in the release runs record, and the README

Release 2.0 change request
--------------------------

The request for the 876.56 MHz grade was reviewed once against the locked
files, the repository and the setup report of release 1.1's layout at SS,
with the budgets recomputed at 1.1408 ns, before it was filed. Each finding
below is fixed in the request as built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - If the grade missed setup after three attempts, its miss would be pending, and the release bars fail on any open item, so a release run with the bars on every configuration would also lose the release evidence of 1.0 and 1.1.
     - serious
     - in that case the release run keeps the bars for 1.0 and the 1.1 ECO and runs the grade without them (``GRADE_SIGNOFF_FLAGS``), and the README says the grade is not signed off
     - the release run of release 2.0; the grade met its targets, so the bars applied to all three
   * - V2
     - The locked testbench patch reads its cases from the ECO's patched copy, so a grade with a patched copy of its own would read cases that a grade-only build never writes.
     - serious
     - the grade's design file points at the ECO's patched copy under ``build/eco/src``, and make builds that copy before synthesis of the grade and before its sign-off
     - CI's grade step on a clean clone (synthesis, global placement, equivalence and early sign-off of the grade), and the grade's bench in its sign-off
   * - V3
     - The register port budget was described as following the core period, and the first listed path as 45 levels.
     - minor
     - the budget stays 5 ns on ``reg_clk`` at 10 ns, and the path has 32 cells
     - the grade's ``sdc`` and ``slack`` checks, which read 5 ns on every ``reg_`` port

Release 2.1 change request
--------------------------

The request for the base with spare cells was reviewed once against the
requirements, the repository and the sign-off command's notes on spares and
``[frozen]`` before it was filed, and the three findings of the review of
release 2.0 are part of it. Each finding is fixed in the base as built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - No released layout holds a spare cell, so a fault found once the chip's base layers are made could be fixed in this block only with new base masks.
     - serious
     - the 876.56 MHz base (``GRADE=28s``) places clusters of spare gates, scan flops, a clock gate and ties by plan, and writes a spare map beside the hand-off views
     - the base's sign-off and ``make GRADE=28s spare-reach`` on its final DEF, and ``make base-ci-flow`` with ``make spare-reach-fails`` in CI
   * - S2
     - Spare flops cannot be tied, open and untouchable: on their domain's tree and in a chain their clock and scan pins are driven, and a flop kept from change stops the tree builder.
     - serious
     - spare gates and ties are tied, open and kept from change; spare flops have D tied, their clock on their domain's net, SE and SI taken from the flop they are shifted ahead of; after each repair step and at each saved stage the flow fails if a spare lost its master, place, orientation or fixed status
     - the base's stage logs (``spares kept their cells and places``), its scan shift check through every chain with the spare flops, and its ``equiv``, ``rtl`` and ``structure`` checks
   * - S3
     - The power grid was both frozen as 2.0's and to be fixed.
     - serious
     - the grid is 2.0's but for M5 straps at the half pitch in the channels between the north macros, a setting of the base (``channel_straps``)
     - the base's ``ir`` check, with the figures before and after in the base's run record
   * - S4
     - The reach check read the routed database while CI stops at global placement, a measure per type over every logic cell fails by construction for ``reg_clk`` spare flops, and the nearest spares of each type can come from different clusters.
     - serious
     - ``scripts/spare_reach.py`` reads any placed or routed DEF and measures the whole cluster from every logic cell, each gate type from every logic cell, and each domain's spare flops from that domain's registers
     - ``make GRADE=28s spare-reach-placed`` in CI, ``make spare-reach-fails``, and ``spare-reach`` on the final DEF in ``make signoff``
   * - S5
     - ``make signoff`` passed one set of sign-off flags to every grade, so a base with a pending miss would fail the release bars and take the other products' release evidence with it.
     - serious
     - flags per product (``SIGNOFF_FLAGS_28s``, or ``GRADE_SIGNOFF_FLAGS`` for every faster grade)
     - the release run of release 2.1
   * - S6
     - Costs were asked against R21 as a whole, a cluster was to hold every strength and flavour, the current was looked for in the voltage file, and the committed map could drift from the built one.
     - minor
     - costs are given per change, a cluster holds one or two of each type, the current is read from the current file, and sign-off's ``rebuilt`` check holds the committed map equal to the built one
     - the base's run record and sign-off

Findings of the release 2.0 review
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - No spare cells in any released base.
     - serious
     - the base of release 2.1 (S1)
     - as S1
   * - F2
     - The grade's static IR drop was 1.93% against 2% (12.2 mV on ``VSS`` at a clock buffer in the top rows between the north macros), where 1.0 read 1.37%. In the channel between the north macros the macro halo cuts the next M5 strap of the 5.4 um pitch, so cells at the far end of a channel draw along 4 to 5 um of M1 and M2 rail to the one strap pair, and above the last M8 strap along 12 to 16 um of that 0.12 um strap. Rails and that strap carried 70% of the drop.
     - serious
     - M5 straps at the half pitch in each channel between the north macros (``channel_straps`` in the base's settings); the feed points stay at the parent's bump pitch
     - the trace of the grid on release 2.0's layout and the base's ``ir`` check (base run record)
   * - F3
     - The flow timed ``scan_en`` at the core period in every repair, so a clock gate's test enable, which sign-off never times at that period, was the worst setup end from the clock tree stage to global route, and setup repair worked on it.
     - serious
     - with ``setup_view`` set to ``functional`` (the base's setting, off by default), setup repair alone holds ``scan_en`` at 0, design and hold repair keep the layout view, and each step and stage reports the functional worst end
     - the base's stage logs, and the checksums of R15, R18 and R21 in the release run

Release 2.2 change request
--------------------------

The request for the fail-closed kill was reviewed once against the
interface, the released cases and their 1.1 patches, the 1.1 ECO's run record,
the spare scripts and the sign-off command's notes on ``[frozen]``, ECOs and
spares before it was filed. Each finding is fixed in the request and covered
as follows.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - With ``KILL_ALL`` [0] at 1 after a core reset, the released cases that check rules after a sweep, and the error cases that expect a pass after a reload, would get reason 20.
     - serious
     - the patched generator writes ``KILL_ALL`` 0 after each sweep where a case checks rules and after each repair where an error case expects a pass, and new cases check the 20 without those writes
     - the patched cases on the RTL (function checks of ``signoff/exposure_bank_28s_eco.toml``, in CI) and on the netlists (``gatesim``)
   * - K2
     - The cycle in which a register write takes effect is not visible at the ports, so the same-cycle meeting of a write and an error cannot be set up from the bench.
     - serious
     - the interface states the outcome in port terms, the race case sweeps the write over the request span at many phases, and an assertion in the patched register map holds the same-cycle choice (the error wins)
     - ``kill_races`` and the assertion in every bench run
   * - K3
     - Correcting the 1.1 reset row would make the interface wrong for 1.1 to 2.1, and the 1.1 write row fails on 2.2 because an event in flight can set [0] again after ``reg_ack`` of a write of 0.
     - serious
     - the 1.1 rows stay, marked for releases 1.1 to 2.1, the 2.2 rows are added, and the register map gives the reset value per release
     - ``kill_races``, ``reset_core`` and ``reset_reg``
   * - K4
     - A bound on ``nets_rerouted`` set from the plan would miss the held nets that the router must route again where held wiring shuts in a spare pin.
     - serious
     - the bound is set after the first held trial route, and the changed and released nets are listed in the run record
     - the ``frozen`` figures and ``goals`` of the 2.2 sign-off
   * - K5
     - The reach script knows spares by name, so a used spare would count as free and the reach of the free spares would equal the base's.
     - serious
     - ``scripts/spare_reach.py --map`` reads the fix's spare map, leaves out the spares marked used and refuses a map that does not fit the DEF
     - ``make spare-reach-map-fails`` in CI and ``make eco22-spare-reach`` on the final DEF
   * - K6
     - DRC draws were to run until every window was reached, mutants on the new logic were to be required though sign-off draws them, an antenna clause named rules that the kit lacks, and the ECO stage's margins were unnamed.
     - minor
     - draws are seeds 1 to 8, mutants on the new logic are recorded, the antenna clause is gone, and the margins are 5 ps setup and 6 ps hold
     - ``make eco22-drc-seeds eco22-drc-windows``, the mutant record in the verification note, and ``make eco22-paths``

Release 2.2 gate-level pass
---------------------------

The gate-level design in the specification (Release 2.2, Gate-level design)
was given one reviewer's pass against the RTL, the base's final netlist, the
spare map, the ASAP7 Liberty functions, the spliced DEF of the fix and the
flow's own timing of each new path. The pass evaluated every gate of the fix
over all 512 combinations of its inputs, traced each tapped base net in the
base netlist, and estimated slews from the slow tables. It ran no timer, gate
simulation or DRC of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - finding
     - severity
     - fix
     - covered by
   * - P1
     - Each gate's function, as wired, equals the RTL's next state of ``kill_all_q``, ``kill_all_error_q``, the clock-gate enable and ``rdata_hold_q[1]`` in every state, and each tapped base net carries the signal that the specification names (``_12243_`` over all 65,536 addresses).
     - note
     - none
     - ``equiv`` and ``gatesim`` of the 2.2 sign-off
   * - P2
     - The fix reads the same ``capture_valid`` flop as the RTL, so both bits are set at edge n + 6 and the first killed order is sampled at n + 5.
     - note
     - none
     - ``kill_errors`` and ``workload`` in ``bench`` and ``gatesim``
   * - P3
     - A core reset, through the synchronizer or the test bypass, enables the gate, loads 1 into bit 0 and forces 0 into the spare flop's D from any QN. No register port reset reaches the fix.
     - note
     - none
     - ``reset_core`` and ``reset_reg`` in ``gatesim`` from random starts and all ones, and ``make four-state`` on the fixed netlist
   * - P4
     - The timing list of the fix was from an earlier plan and had no rows for the rerouted base nets.
     - must fix
     - ``eco22/paths.tcl`` times every net of the fix and every net whose pins changed, ties aside, at each corner, and fails below 5 ps of setup or 6 ps of hold. It runs on the final database in ``make eco22-signoff``.
     - ``make eco22-paths`` (``fix_paths.csv``), and sign-off ``slack``
   * - P5
     - The new paths have wide margins (31 ps of FF hold at the least, the spare flop into the next flop's SI), more than the 3.3 ps by which the flow's timer reads the base's FF hold better than sign-off.
     - note
     - none
     - sign-off ``slack`` at every corner and mode
   * - P6
     - M6 and V5 change, because every changed net is routed again whole and five of them had M6 wires in the base, while the plan named M1 to M5. Rerouting also lengthened some base nets (``_02078_`` from 19.9 to 38.7 um).
     - should fix
     - the plan, the mask list and ``[frozen]`` ``layers`` name M6 and V5 with that cause. Keeping the base wires and routing only new branches was not tried and is listed as open.
     - ``frozen`` ``layer/*`` items and ``make eco22-mask-list`` (refuses a layer outside the plan)
   * - P7
     - Sign-off counted one added cell.
     - must fix
     - the spare tie high, which has no connection in the base, is no longer used. Unneeded gate inputs share a net with another input, and ``_43772_`` takes the tie low.
     - ``frozen`` and ``goals`` (``cells_added`` 0)
   * - P8
     - The specification's gate table was from an earlier plan.
     - should fix
     - the table and text follow ``eco22/settings.tcl`` as built (``and5_0`` and ``inv_1`` make the enable, a 13 um ENA wire, 28 spare inputs off the ties, M1 untouched in the GDS)
     - this review of the document
   * - P9
     - No check of slew on the fix was seen before sign-off. ``_12243_`` (``NAND3xp33``) is the thinnest driver, at an estimated 78 ps.
     - should fix
     - the finish stage already fails on any slew or load violation on the flow's extraction, which refused three earlier plans. The estimate is against the 100 ps limit.
     - the finish stage of ``make eco22-layout`` and sign-off ``electrical``
   * - P10
     - Scan shift is unchanged, but in capture mode ``kill_all_q``, the spare flop and ``rdata_hold_q[1]`` now capture the new logic, so the base's test patterns need those three flops' expected values renewed.
     - should fix
     - the integration notes say so
     - the scan shift check on the fixed netlist in ``make eco22-signoff``
   * - P11
     - The 22 um tie-low net that now reaches A2 of ``_43772_``, the XNOR of ``reset_n`` with a term of ``reset_n`` and glitches on the gate enable (held by the clock gate's latch while the clock is low) are acceptable.
     - note
     - none
     - sign-off ``drc`` and the DRC windows of the fix
   * - P12
     - The 1.1 ECO's routing and finish scripts were changed for the fix (a further routing call, the fill kept). Their defaults are unchanged.
     - note
     - none
     - the 1.1 ECO's final DEF rebuilt byte for byte (R18's checksum)
