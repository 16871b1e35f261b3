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
28.05 Gb/s lanes (release 2.0).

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

All three stay buildable from this tree. `make eco` builds release 1.0's
layout into `build/flow` exactly as R15 did, `make eco-build` the 1.1 ECO
into `build/eco` with its views, and `make GRADE=28g eco` the 876.56 MHz
grade into `build/28g`. `make views` and `make GRADE=28g views` write the
hand-off views of 1.0 and of the grade.
[doc/integration.rst](doc/integration.rst) tells a chip team how to place and
time the block in either grade.

## Targets and results

Figures are from the release run R22 on commit f6ecd14, which rebuilt
all three products. Timing is at SS, 0.63 V, 100 C with 5% variation and the
6% aging derate, and hold also at TT and FF.

| target | limit | 2.0 (876.56 MHz) | 1.1 (805.66 MHz, ECO) | 1.0 (805.66 MHz) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS under the release bars | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks |
| core clock | 805.66 MHz (1.2412 ns); 876.56 MHz (1.1408 ns) for 2.0 | setup slack +83.3 ps at 1.1408 ns | +60.0 ps at 1.2412 ns | +60.2 ps |
| hold | 0 ps or more, 8 ps uncertainty | +17.9 (SS), +13.5 (TT), +10.6 (FF) ps | +18.6, +10.1, +8.7 ps | +18.6, +10.1, +9.0 ps |
| setup uncertainty | 37 ps | 37 ps in the constraints | same | same |
| port budgets | event in 500 ps, verdict out 560 ps, register port 5 ns | met in both modes, and at a parent from the Liberty models (`make views-liberty`) | same | same |
| transition | 100 ps data, 60 ps clock | met; worst data 83.4 ps, 32.0 ps at clock pins | met; worst data 96.7 ps, 31.5 ps at clock pins | same as 1.1 |
| aging derate | 11% late on cells, 16% on SRAMs at SS | in force, also in the standalone hand-off constraints (`make grade-rules`, `make views-sdc`) | same | same |
| latency | 12 cycles at most | 7 cycles, every event | 7 | 7 |
| throughput | 500 events per 1,000 cycles | 500.0 (438.3 million events per second) | 500.0 (403 million) | 500.0 |
| SLVT share | 28% of cells at most | 10.9% (`make slvt-share`) | 7.1% | 7.1% |
| clock trunk on M6 and M7 | 90% at least | 99.6% `clk`, 99.8% `reg_clk` (`make trunk-share`) | 99.6%, 99.6% | same as 1.1 |
| static IR drop | 2% per rail | 1.93% (12.2 mV) | 1.37% (8.6 mV) | 1.37% |
| placed instances | about 50,000 | 50,237 | 48,109 | 48,088 |
| outline and pins | die area 58,600 um2 at most; 52% starting utilization at an aspect of 1.2 | 1.0's outline, pins and pin order (sign-off's `frozen` check) | 58,058.7 um2 (263.52 x 220.32 um), 1.0's | 58,058.7 um2 |
| routing layers | signals on M1 to M7, power on M8 and M9 | met (`make check-floorplan`) | met | met |
| monitor keep-out | 30 x 30 um south-east, nothing on M1 to M7 | met (`make check-floorplan`, `make views-lef`) | met | met |
| scan | 16 chains of 1,000 flops at most | 15 of 490 or 491 on `clk`, 1 of 118 on `reg_clk` (`make scan-shift`) | 490 to 492, 118 | 490 or 491, 118 |
| DRC, LVS | no error beyond a stock block's | pass | pass, window (8, 14) of the change not drawn | pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7%, 99.1%; 27 of 30, 19 of 20 | same | same |
| ECO bounds | cells added at most 24, none removed or moved, at most 64 nets rerouted | not applicable | 21 added, 0 removed, 0 moved, 58 rerouted | not applicable |
| power | none set | 45.61 mW at SS | 43.08 mW | 42.96 mW |

## Status

All three products are signed off. The release run R22 rebuilt release 1.0,
the release 1.1 ECO and the 876.56 MHz grade from a clean clone of commit
f6ecd14 and gave SIGNOFF PASS for each under the release bars, with no
pending row, and every own check and view check passed on each. Release 1.0's
synthesized netlist and final DEF equal R15's byte for byte, and the ECO's
final DEF equals R18's. The RTL of 1.0 was frozen at commit a26e285 and
changed once, at commit 22f072c, for a failing test. Releases 1.1 and 2.0
change it only through `eco/rtl.patch`. The commits after f6ecd14 change
documents only.

Open, and not part of sign-off:

- Paths through the SRAMs, their power and the IR drop rest on the macros'
  typical-only views, derated in place of corner views, so those figures are
  estimates.
- Sign-off adds the locked macro power estimate (15.8 mW) on top of the
  SRAMs' own Liberty power, so the power figure holds the macros twice if the
  estimate was meant as their whole power; the integration notes give the
  breakdown from the power report.
- The 876.56 MHz grade's static IR drop is 1.93% against the 2% limit, in
  the top rows along the north edge between the north macros, 24 um beyond
  the last row of feed points. It passes, and we did not try to widen it.
- DRC ran on 125 of the die's 621 windows in each sign-off run, as the
  sign-off command draws them. Of the 19 windows that hold a new cell or a
  rerouted wire of the 1.1 ECO, the sign-off draw and the draws of seeds 1
  to 8 reach 18. The draw favours windows with many wires, and the last one,
  (8, 14), holds only a stretch of one rerouted M5 and M6 wire over an SRAM.
  None of those nine draws reached it, so window (8, 14) of release 1.1 is
  not DRC-checked. `make eco-drc-seeds` runs those draws, and
  `make eco-drc-windows` states which of them reached each window of the
  change. The other windows of the ECO layout hold 1.0's wiring unchanged.
- The Liberty models' clock-to-output arcs carry no derate, so a parent must
  derate the models as it derates its own cells; the integration notes say
  how.
- The testbench does not reach counter saturation at 2^32, and three mutants
  survive in each release (an SRAM enabled while idle or in reset, which no
  port shows, and a counter clock gate held open);
  [doc/verification.rst](doc/verification.rst) gives the reasons.
- The gate-level pass over the release 1.1 patch was made on the first routed
  trial, not before the patch was written. Its findings and fixes are in
  [doc/design_review.rst](doc/design_review.rst).

## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test, the sign-off command's function checks (lock,
design, bench, coverage and mutants) of release 1.0 and of the release 1.1
ECO on its patched copy, the flow of release 1.0 and of the 876.56 MHz grade
through global placement with its checks of constraints, macros and supplies,
the equivalence of each placed netlist with the RTL, the early sign-off on
each placed design, and the floorplan, four-state, grade-rule, scan shift,
trunk-share and SLVT-share checks, each own check also on its bad input.
It took 13.0 minutes on a clean clone of commit f6ecd14 with an empty HOME,
at low priority beside the release run ("ci: 14 passed, 0 failed").
The view checks need a routed layout and a whole sign-off run, so they run in
`make signoff` rather than in CI.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make place`, `make route`, `make eco` | the flow of release 1.0 up to that stage, each stage saved under `build/flow` |
| `make gds`, `make views` | the GDS and the hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make GRADE=28g synth` (or `place`, `route`, `eco`, `gds`, `views`) | the same for the 876.56 MHz grade, under `build/28g`, as are the own checks below with `GRADE=28g` |
| `make signoff` | release 1.0, the release 1.1 ECO and the 876.56 MHz grade, each from a clean checkout to GDS and views, with its whole sign-off, own checks and view checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make layout-signoff` | the same for one grade (`GRADE=28g` for the faster one) |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-build` | the patched copy and its cases, its synthesis, the ECO stages on the routed 1.0 database, and all of them with the GDS and views, under `build/eco` |
| `make eco-signoff` | the ECO's sign-off and every own and view check on the ECO layout |
| `make eco-drc-seeds`, `make eco-drc-windows` | further DRC draws on the ECO's GDS, and which draws reached each window of the change |
| `make views-check`, `make views-check-fails` | read the hand-off views back, and show each check refusing a broken copy |
| `make scan-shift`, `make four-state`, `make grade-rules` | own checks that the sign-off command does not make |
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

- [doc/specification.rst](doc/specification.rst): the design, pipeline, tables, hazard window, floorplan, clocking, budgets and both grades
- [doc/interface.rst](doc/interface.rst): ports, formats, reason codes, register map and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings, their fixes and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, results, surviving mutants and gaps
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something
- [runs/release.rst](runs/release.rst): the releases and their release runs
