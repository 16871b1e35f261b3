# Chondrite-PTR exposure bank

`exposure_bank` is the account exposure accumulator bank of the Chondrite-PTR
pre-trade risk gateway. It keeps, for 512 accounts, the open notional, the
buying power used and the net position in each symbol, checks every new order
against the account's limits, and answers each order event with a verdict seven
cycles after it arrives, at one event every two cycles of its core clock. It is
one flat ASAP7 block with ten SRAM macros, closed under the long-life grade's
rules (an extra 6% late derate for aging, 100 ps data and 60 ps clock
transitions, the clock trunk on M6 and M7).

The block ships in two grades with the same outline and pins: 805.66 MHz for
gateways with 25.78 Gb/s lanes (releases 1.0 and 1.1) and 876.56 MHz for
28.05 Gb/s lanes (release 2.0, and release 2.1, the same grade laid out again
with spare cells for metal-only fixes). Release 2.2 is a metal-only fix of the
2.1 base that makes the firm-wide kill fail closed.

![The release 2.2 fix: wires of the 25 changed nets by layer, the 14 used spares and the base cells on those nets, from R38's final DEF](runs/fix_eco22.svg)

![Routed layout of release 2.1, the 876.56 MHz base with spare cells, which release 2.2 keeps but for the fix's metal](runs/layout_28s.png)

![Routed layout of release 2.0, the 876.56 MHz grade, as R21 and R22 built it](runs/layout_28g.png)

![Routed layout of release 1.1, the ECO layout of R18, R19 and R22](runs/layout.png)

## Releases

A release is named by its commit. Each was rebuilt from a clean clone by its
release run and signed off there under the release bars; the
[record of the release runs](runs/release.rst) lists their views with
checksums.

| release | grade | what it is | commit | release run |
|---|---|---|---|---|
| 1.0 | 805.66 MHz | the block | ff97ae7 | R15 |
| 1.1 | 805.66 MHz | 1.0 with the firm-wide kill `KILL_ALL`, as an ECO on 1.0's routed layout | 4274d71 | R19 |
| 2.0 | 876.56 MHz | release 1.1's design, a new layout from synthesis at 1.1408 ns | f6ecd14 | R22 |
| 2.1 | 876.56 MHz | release 2.0 laid out again as a base with 1,064 spare cells, the grid fix and the functional setup view | e16bffe | R30 |
| 2.2 | 876.56 MHz | 2.1 with `KILL_ALL` failing closed, a metal-only fix from 14 spare cells | ce57e3d | R41 |

Release 2.2 changes `KILL_ALL` so that a core reset sets it and every
uncorrectable read that `UNCORRECTABLE_COUNT` counts sets it and its new
error bit [1], so that the gateway stops new orders by itself when its own
state can't be trusted. The change is made on the routed 2.1 base in metal and
vias alone: `make eco22-build` connects 14 of the base's spare cells (cluster
`c17` and an inverter pair of `c48`) from the base's final database and routes
only the 25 nets whose pins change, with every other wire held, into
`build/eco22`. Every cell of the base keeps its master and place, fill
included (sign-off's `[frozen]` `base_layers`), and the GDS differs from the
base's on M2 to M6 and V1 to V5 alone (`eco22/masks.csv`, written by
`scripts/mask_list.py`). The RTL, model, cases and testbench changes are
patches under `eco22/` on top of the 1.1 patches. The
[specification](doc/specification.rst) (Release 2.2) gives the gate-level
design, the [interface note](doc/interface.rst) the new behaviour and where it
meets other requests, the [integration notes](doc/integration.rst) the new
start-up sequence, and the [fix's run record](runs/eco22_fix.rst) its plans
and figures.

Release 2.1 is the base that the chip's next tape-out takes, built with
`make GRADE=28s` into `build/28s`. Its function, period, outline, pins and
limits are release 2.0's. It adds 56 clusters of spare gates, scan flops, a
clock gate and ties, planned over the row area so that every logic cell has
a whole cluster within 30 um and every register a spare flop of its own clock
domain, so that a later fix can be made in metal and vias alone. The flow
writes the spare map beside the hand-off views (committed as
`grades/28s/spares.csv`), and `make GRADE=28s spare-reach` checks the reach on
any placed or routed DEF. The base also adds M5 straps in the channels
between the north macros, which took the drop from 1.93% to 1.36%, and
repairs setup with `scan_en` held at 0, as sign-off times it. The
[specification](doc/specification.rst) (Release 2.1) gives the spare plan, the
[integration notes](doc/integration.rst) how a metal fix uses the spares, and
the [base's run record](runs/base_28s.rst) its runs and what each change cost.

Release 2.0 builds release 1.1's RTL (the released RTL with the ECO's patch)
from synthesis at 1.1408 ns, the lane rate over a 32-bit word, with
`make GRADE=28g`, into `build/28g`. Its function is 1.1's cycle for cycle, and
its outline, pins, pin order and pin shapes are 1.0's, so that it takes the
805.66 MHz part's place in the chip. The constraints are the same file with
the core period taken from the grade, and the grade's own flow settings are
only the pin source and one repair margin (`grades/28g/settings.tcl`). The
[specification](doc/specification.rst) (Release 2.0: the 876.56 MHz grade)
describes it and the [grade's run record](runs/grade_28g.rst) gives its runs.

Release 1.1 adds `KILL_ALL` (0x0210), which rejects every new order of every
account with reason 20 while it is set. It was made as a functional ECO on the
routed database of release 1.0: the released RTL and testbench stay as they
were, each change is a patch under `eco/` that make applies to a copy under
`build/eco`, a hand-written gate-level patch of 16 cells takes the change into
the 1.0 layout, and only the changed nets are routed. The
[ECO run record](runs/eco_kill_all.rst) gives its runs.

All five stay buildable from this tree. `make eco` builds release 1.0's
layout into `build/flow` exactly as R15 did, `make eco-build` the 1.1 ECO
into `build/eco` with its views, and `make GRADE=28g eco` the 876.56 MHz
grade into `build/28g`, `make GRADE=28s eco` the base into `build/28s`, and
`make eco22-build` the 2.2 fix into `build/eco22` with its views.
`make views`, `make GRADE=28g views` and `make GRADE=28s views` write the
hand-off views.
[doc/integration.rst](doc/integration.rst) tells a chip team how to place and
time the block in either grade.

## Targets and results

All figures are from the release run R41 on commit ce57e3d, which rebuilt
all five products from a clean clone (1.0, 1.1, 2.0 and 2.1 byte for byte as
in R30, and 2.2 as in R38 and R39) and signed each off under the release
bars.
Timing is at SS, 0.63 V, 100 C with 5% variation and the
6% aging derate, and hold also at TT and FF.

| target | limit | 2.2 (876.56 MHz metal fix) | 2.1 (876.56 MHz base) | 2.0 (876.56 MHz) | 1.1 (805.66 MHz, ECO) | 1.0 (805.66 MHz) |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS under the release bars | PASS, 31 checks | PASS, 31 checks | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks |
| core clock | 805.66 MHz (1.2412 ns); 876.56 MHz (1.1408 ns) for 2.0 and 2.1 | +54.0 ps at 1.1408 ns | +54.0 ps at 1.1408 ns | setup slack +83.3 ps at 1.1408 ns | +60.0 ps at 1.2412 ns | +60.2 ps |
| hold | 0 ps or more, 8 ps uncertainty | +18.4 (SS), +10.7 (TT), +6.2 (FF) ps | +17.2 (SS), +10.7 (TT), +6.2 (FF) ps | +17.9 (SS), +13.5 (TT), +10.6 (FF) ps | +18.6, +10.1, +8.7 ps | +18.6, +10.1, +9.0 ps |
| setup uncertainty | 37 ps | same | 37 ps in the constraints | 37 ps in the constraints | same | same |
| port budgets | event in 500 ps, verdict out 560 ps, register port 5 ns | met in both modes, and at a parent from its models | met in both modes | met in both modes, and at a parent from the Liberty models (`make views-liberty`) | same | same |
| transition | 100 ps data, 60 ps clock | met; worst data 83.7 ps, 33.8 ps at clock pins | met; worst data 83.7 ps, 33.8 ps at clock pins | met; worst data 83.4 ps, 32.0 ps at clock pins | met; worst data 96.7 ps, 31.5 ps at clock pins | same as 1.1 |
| aging derate | 11% late on cells, 16% on SRAMs at SS | in force | in force (`make GRADE=28s grade-rules`) | in force, also in the standalone hand-off constraints (`make grade-rules`, `make views-sdc`) | same | same |
| latency | 12 cycles at most | 7 cycles, every event | 7 cycles, every event | 7 cycles, every event | 7 | 7 |
| throughput | 500 events per 1,000 cycles | 500.0 | 500.0 (438.3 million) | 500.0 (438.3 million events per second) | 500.0 (403 million) | 500.0 |
| SLVT share | 28% of cells at most | 11.0% | 11.0% | 10.9% (`make slvt-share`) | 7.1% | 7.1% |
| clock trunk on M6 and M7 | 90% at least | 99.7% `clk`, 99.8% `reg_clk` | 99.7% `clk`, 99.8% `reg_clk` | 99.6% `clk`, 99.8% `reg_clk` (`make trunk-share`) | 99.6%, 99.6% | same as 1.1 |
| static IR drop | 2% per rail | 1.36% (8.6 mV) | 1.36% (8.6 mV) | 1.93% (12.2 mV) | 1.37% (8.6 mV) | 1.37% |
| placed instances | about 50,000 | 51,502, the base's, 14 spares used | 51,502, of which 1,064 spares | 50,237 | 48,109 | 48,088 |
| outline and pins | die area 58,600 um2 at most; 52% starting utilization at an aspect of 1.2 | the base's (`frozen`) | 1.0's outline, pins and pin order | 1.0's outline, pins and pin order (sign-off's `frozen` check) | 58,058.7 um2 (263.52 x 220.32 um), 1.0's | 58,058.7 um2 |
| routing layers | signals on M1 to M7, power on M8 and M9 | met | met (`make GRADE=28s check-floorplan`) | met (`make check-floorplan`) | met | met |
| monitor keep-out | 30 x 30 um south-east, nothing on M1 to M7 | met | met | met (`make check-floorplan`, `make views-lef`) | met | met |
| scan | 16 chains of 1,000 flops at most | as 2.1 | 15 of 490 to 577 on `clk`, 1 of 123 on `reg_clk`, spare flops included | 15 of 490 or 491 on `clk`, 1 of 118 on `reg_clk` (`make scan-shift`) | 490 to 492, 118 | 490 or 491, 118 |
| DRC, LVS | no error beyond a stock block's | pass; all 12 windows of the fix drawn, none failing (sign-off draw and seeds 1 to 8) | pass | pass | pass; every window of the change drawn, (8, 14) by seed 28 on R41's rebuild | pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7%, 99.1%; 27 of 30, 19 of 20 | 99.7%, 99.1%; 27 of 30, 19 of 20 | 99.7%, 99.1%; 27 of 30, 19 of 20 | same | same |
| ECO bounds | cells added at most 24, none removed or moved, at most 64 nets rerouted | metal fix: 0 cells added, removed, moved or resized, 25 nets rerouted (at most 25) | not applicable | not applicable | 21 added, 0 removed, 0 moved, 58 rerouted | not applicable |
| power | none set | 46.02 mW at SS | 45.93 mW at SS | 45.61 mW at SS | 43.08 mW | 42.96 mW |

## Status

Releases 1.0 to 2.2 are signed off. The release run R41 rebuilt release 1.0,
the release 1.1 ECO, the 876.56 MHz grade of release 2.0, the base of release
2.1 and the release 2.2 fix from a clean clone of commit ce57e3d in 138
minutes, and gave SIGNOFF PASS for each of the five under the release bars,
with no pending row, and every own check and view check passed on each.
Release 1.0's synthesized netlist and final DEF equal R15's byte for byte,
the ECO's final DEF R18's, the grade's final DEF R21's, the base's final DEF
R27's and the fix's final DEF R38's, and the base's and the fix's spare maps
and the fix's mask list equal the committed ones. The fix adds, removes,
moves and resizes no cell, reroutes 25 nets, and changes M2 to M6 and V1 to
V5 alone. The RTL of 1.0 was frozen at commit a26e285 and changed once, at
commit 22f072c, for a failing test. Releases 1.1 to 2.1 change it only
through `eco/rtl.patch`, and release 2.2 through `eco22/rtl.patch` on top.
The [record of the release runs](runs/release.rst) gives each run's sign-off
lines and the checksums of the views.

Open, and not part of sign-off:

- The fix routes each changed net again whole. Five of them had wires on M6
  in the base, so M6 and V5 are among the fix's masks, and some base nets
  grew (`_02078_` from 19.9 to 38.7 um). Keeping the base wires and routing
  only new branches was not tried.
- In capture mode three flops of the fix capture new logic, so the base's
  test patterns need their expected values renewed (integration notes).
- No cluster lies within 13 um of the address decode near (80, 130) um, whose
  gates are too weak to drive a wire to one; the fix worked round it, and a
  later fix there will meet the same.
- The testbench meets the mutant bars (26 of 30, 14 of 20) on the sign-off
  command's own draw, 27 of 30 and 19 of 20 in every release, but not on
  every draw: review draws with seeds 1 to 8 on the 2.2 copy caught 22 to 27
  of 30, missing the first bar on four seeds, and seeds 1 to 4 on release 1.0
  missed it on two. Most survivors are values that the cases do not reach,
  such as single counter, limit and kill bits and single SECDED bits. These
  are open gaps of the testbench that every release shares
  ([doc/verification.rst](doc/verification.rst), Review draws of mutants).
- None of the mutants that sign-off draws on the 2.2 copy lies in the logic
  that `eco22/rtl.patch` adds. Seven faults planted there by hand were each
  caught by the testbench, but in scratch runs that are not a committed
  check (verification notes, Release 2.2). One mutant of the eight review
  draws fell there, and was caught.

- Paths through the SRAMs, their power and the IR drop rest on the macros'
  typical-only views, derated in place of corner views, so those figures are
  estimates.
- Sign-off adds the locked macro power estimate (15.8 mW) on top of the
  SRAMs' own Liberty power, so the power figure holds the macros twice if the
  estimate was meant as their whole power; the integration notes give the
  breakdown from the power report.
- Release 2.0's static IR drop stays 1.93% against the 2% limit, because its
  layout is released as it is. Its cause, one M5 strap pair for each channel
  between the north macros, is fixed in the base of release 2.1 (1.36%).
- In the base, the worst logic cell lies 28.7 um from a whole cluster, so
  the reach of 30 um has 1.3 um of margin. The spare flops and the spare
  clock gate are kept in place and size by the flow's own check after each
  repair, not by the tool, because the tree builder and the repairs must
  reconnect them.
- The base repairs setup with `scan_en` held at 0, as sign-off times it. The
  repairs then do less than 2.0's, which worked on a clock gate's test enable
  and improved the paths beside it, so the base's setup slack is +54.0 ps
  against 2.0's +83.3 ps. The base's run record gives the cost of each change.
- In the base the spare flops join the chains ahead of the nearest flop on
  the domain's own clock net, and those flops lie mostly in two chains, so
  chain 4 holds 577 flops and chain 5 holds 512, against 490 or 491 in the
  others. The longest chain sets the shift time.
- DRC runs on 125 of the die's 621 windows in each sign-off run, as the
  sign-off command draws them, and the draw favours windows with many wires.
  A fix's sparse windows are therefore drawn with further seeds
  (`make eco-drc-seeds`, `make eco22-drc-seeds`), and `make eco-drc-windows`
  and `make eco22-drc-windows` state which draw reached each window of the
  change. Window (8, 14) of release 1.1, with only a stretch of one rerouted
  M5 and M6 wire over an SRAM, was reached by none of nine draws on R18's
  GDS, and by seed 28 on the release run R41's rebuild of that layout, which
  passed. The other windows of each fixed layout hold its base's wiring.
- The Liberty models' clock-to-output arcs carry no derate, so a parent must
  derate the models as it derates its own cells; the integration notes say
  how.
- Four mutants survive the testbench in each release: an SRAM enabled while
  idle or in reset (two), which no port shows, a counter clock gate held open,
  and a rule counter that wraps, which only 2^32 rejects would show at the
  ports. A unit check below the ports now covers counter saturation
  (`make counter-saturation`) and refuses that last mutant;
  [doc/verification.rst](doc/verification.rst) gives the reasons.
- The gate-level pass over the release 1.1 patch was made on the first routed
  trial, not before the patch was written. Its findings and fixes are in
  [doc/design_review.rst](doc/design_review.rst).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test, the sign-off command's function checks (lock,
design, bench, coverage and mutants) of release 1.0, of the release 1.1 ECO
on its patched copy and of release 2.2 on its patched copy, the flow of
release 1.0 and of the 876.56 MHz base through global placement with its
checks of constraints, macros and supplies (the base with its spares placed),
the equivalence of each placed netlist with the RTL, the early sign-off on
each placed design, the spare reach on the base's placement, and the
floorplan, four-state, grade-rule, scan shift, trunk-share, SLVT-share,
spare-reach, spare-map, mask-list and counter saturation checks, each own
check also on its bad input. On a clean clone of commit 7b4c635 with an empty HOME, CI took 10.1
minutes on an idle machine ("ci: 20 passed, 0 failed"), a faster machine
than the one on which commit 536e777 took 18.4 minutes. Release 2.0's grade step stays out of CI as
`make grade-ci-flow`, because the base's step takes the same flow.
The view checks need a routed layout and a whole sign-off run, so they run in
`make signoff` rather than in CI.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make place`, `make route`, `make eco` | the flow of release 1.0 up to that stage, each stage saved under `build/flow` |
| `make gds`, `make views` | the GDS and the hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make GRADE=28g synth` (or `place`, `route`, `eco`, `gds`, `views`) | the same for the 876.56 MHz grade, under `build/28g`, as are the own checks below with `GRADE=28g` |
| `make GRADE=28s eco` (and the others) | the same for the 876.56 MHz base with spares, under `build/28s` |
| `make GRADE=28s spare-reach`, `make spare-reach-fails` | the reach of the spares on the final DEF (`spare-reach-placed` on the placement), and the check refusing a bad placement |
| `make GRADE=28s spare-map` | copies the spare map of the base's views to `grades/28s/spares.csv` |
| `make signoff` | release 1.0, the release 1.1 ECO, the 876.56 MHz grade, the base and the 2.2 fix, each from a clean checkout to GDS and views, with its whole sign-off, own checks and view checks (`SIGNOFF_FLAGS=--release` for the release bars; `SIGNOFF_FLAGS_28s`, `SIGNOFF_FLAGS_eco22` or `GRADE_SIGNOFF_FLAGS` set one product's or every faster product's flags) |
| `make layout-signoff` | the same for one grade (`GRADE=28g` or `GRADE=28s` for the faster ones) |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-build` | the patched copy and its cases, its synthesis, the ECO stages on the routed 1.0 database, and all of them with the GDS and views, under `build/eco` |
| `make eco-signoff` | the ECO's sign-off and every own and view check on the ECO layout |
| `make eco-drc-seeds`, `make eco-drc-windows` | further DRC draws on the ECO's GDS, and which draws reached each window of the change |
| `make eco22-sources`, `make eco22-synth`, `make eco22-layout`, `make eco22-build` | release 2.2: the patched copy and its cases, its synthesis at 1.1408 ns, the metal fix on the base's routed database, and all of them with the GDS, mask list and views, under `build/eco22` |
| `make eco22-signoff` | the fix's sign-off, every own and view check on the fixed layout, the fix's paths at their margins (`make eco22-paths`) and the reach of the free spares (`make eco22-spare-reach`) |
| `make eco22-mask-list`, `make mask-list-fails` | the layers whose shapes differ between the base's and the fix's GDS, and the script refusing a changed base layer |
| `make eco22-records`, `make spare-reach-map-fails` | copy the fix's spare map and mask list to `eco22/`, and the reach check refusing a spare map that does not fit its DEF |
| `make eco22-drc-seeds`, `make eco22-drc-windows` | further DRC draws on the fix's GDS, and which draws reached each window of the fix |
| `make views-check`, `make views-check-fails` | read the hand-off views back, and show each check refusing a broken copy |
| `make scan-shift`, `make four-state`, `make grade-rules`, `make counter-saturation` | own checks that the sign-off command does not make |
| `make trunk-share`, `make slvt-share`, `make check-floorplan` | own layout checks |

`build/` is kept outside the repository (a link to a cache folder works), and
every result is rebuilt from committed files. Note that `make -n signoff` is
not a dry run: its recipes call make for each product, and those calls run.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named with their
versions in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures
and KLayout merges the GDS.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, pipeline, tables, hazard window, floorplan, clocking, budgets, both grades and the spare plan of the base
- [doc/interface.rst](doc/interface.rst): ports, formats, reason codes, register map and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings, their fixes and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, results, surviving mutants and gaps
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something
- [runs/release.rst](runs/release.rst): the releases and their release runs
