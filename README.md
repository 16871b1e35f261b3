# Chondrite-PTR exposure bank

`exposure_bank` is the account exposure accumulator bank of the Chondrite-PTR
pre-trade risk gateway. It keeps, for 512 accounts, the open notional, the
buying power used and the net position in each symbol, checks every new order
against the account's limits, and answers each order event with a verdict seven
cycles after it arrives, at one event every two cycles of its 805.66 MHz clock.
It is one flat ASAP7 block with ten SRAM macros, closed under the long-life
grade's rules (an extra 6% late derate for aging, 100 ps data and 60 ps clock
transitions, the clock trunk on M6 and M7).

![Routed layout of release 1.1, the ECO layout of R19](runs/layout.png)

## Release 1.1

Release 1.1 adds the firm-wide kill register `KILL_ALL` (0x0210), which
rejects every new order of every account with reason 20 while it is set. It
was made as a functional ECO on the routed database of release 1.0, as a chip
team makes a late change after sign-off. The released RTL and testbench stay
as they were, and each change is a patch under `eco/` that make applies to a
copy under `build/eco`. A hand-written gate-level patch of 16 cells takes the
change into the 1.0 layout, no 1.0 cell moves, and only the changed nets are
routed, with every other wire held. The
[specification](doc/specification.rst) (Release 1.1: firm-wide kill by ECO)
says how, and the [ECO run record](runs/eco_kill_all.rst) gives its runs.

Release 1.1 is commit 4274d71. Its release run R19 rebuilt
both releases from a clean clone with `make signoff SIGNOFF_FLAGS=--release`:
release 1.0 through its sign-off, unchanged, and then the ECO through its own
sign-off, with every own check and view check on each. The hand-off views of
release 1.1 are the ECO's, in `build/eco/views`. The
[record of the release run](runs/release.rst) lists them with their
checksums, and [doc/integration.rst](doc/integration.rst) tells a chip team
how to place and time the block.

Release 1.0 is commit ff97ae7 (release run R15) and stays
buildable from this tree: `make eco` builds its layout into `build/flow`
exactly as before (R19's synthesized netlist and final DEF have R15's
checksums), and `make views` writes its views into `build/views`, now with
the standalone constraints of release 1.1's hand-off.

## Targets and results

Figures are from the release run R19 on commit 4274d71, for the ECO
layout of release 1.1 and for release 1.0 beside it. Timing is at SS, 0.63 V,
100 C with 5% variation and the 6% aging derate, and hold also at TT and FF.

| target | limit | release 1.1 (ECO) | release 1.0 |
|---|---|---|---|
| sign-off | SIGNOFF PASS under the release bars | PASS, 30 checks | PASS, 29 checks |
| core clock | 805.66 MHz (1.2412 ns) | setup slack +60.0 ps at SS | +60.2 ps |
| hold | 0 ps or more, 8 ps uncertainty; the flow repairs to 6 ps | +18.6 (SS), +10.1 (TT), +8.7 (FF) ps | +18.6, +10.1, +9.0 ps |
| setup uncertainty | 37 ps | 37 ps in the constraints | same |
| port budgets | event in 500 ps, verdict out 560 ps, register port 5 ns | met in both modes, and at a parent from the Liberty models (`make views-liberty`) | same |
| transition | 100 ps data, 60 ps clock | met; worst data 96.7 ps, 31.5 ps at clock pins | same |
| aging derate | 11% late on cells, 16% on SRAMs at SS | in force, also in the standalone hand-off constraints (`make grade-rules`, `make views-sdc`) | same |
| latency | 12 cycles at most | 7 cycles, every event | 7 |
| throughput | 500 events per 1,000 cycles | 500.0 (403 million events per second) | 500.0 |
| SLVT share | 28% of cells at most | 7.1% (`make slvt-share`) | 7.1% |
| clock trunk on M6 and M7 | 90% at least | 99.6% `clk`, 99.6% `reg_clk` (`make trunk-share`) | same |
| static IR drop | 2% per rail | 1.37% (8.6 mV) | 1.37% |
| placed instances | about 50,000 | 48,109 | 48,088 |
| outline | die area 58,600 um2 at most; 52% starting utilization at an aspect of 1.2 | 58,058.7 um2 (263.52 x 220.32 um), unchanged | same |
| routing layers | signals on M1 to M7, power on M8 and M9 | met (`make check-floorplan`) | met |
| monitor keep-out | 30 x 30 um south-east, nothing on M1 to M7 | met (`make check-floorplan`, `make views-lef`) | met |
| scan | 16 chains of 1,000 flops at most | 15 of 490 to 492 on `clk`, 1 of 118 on `reg_clk` (`make scan-shift`) | 490 or 491, 118 |
| DRC, LVS | no error beyond a stock block's | pass | pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7%, 99.1%; 27 of 30, 19 of 20 | same |
| ECO bounds | cells added at most 24, none removed or moved, at most 64 nets rerouted | 21 added, 0 removed, 0 moved, 58 rerouted | not applicable |
| power | none set | 43.08 mW at SS | 42.96 mW |


## Status

Both releases are signed off: the release run gave SIGNOFF PASS for 1.0 and
for the ECO under the release bars with no pending row, and every own check
and view check passed on each. The RTL of 1.0 was frozen at commit a26e285
and changed once, at commit 22f072c, for a failing test. Release 1.1 changes
it only through `eco/rtl.patch`. The commits after 4274d71 change documents
only.

Open, and not part of sign-off:

- Paths through the SRAMs, their power and the IR drop rest on the macros'
  typical-only views, derated in place of corner views, so those figures are
  estimates.
- Sign-off adds the locked macro power estimate (15.8 mW) on top of the
  SRAMs' own Liberty power, so the power figure holds the macros twice if the
  estimate was meant as their whole power; the integration notes give the
  breakdown from the power report.
- DRC ran on 125 of the die's 621 windows in each sign-off run, as the
  sign-off command draws them. Of the 19 windows that hold a new cell or a
  rerouted wire of the ECO, the sign-off draw and a second draw (seed 1)
  reach 18. The draw favours windows with many wires, and the last one,
  (8, 14), holds only a stretch of one rerouted M5 and M6 wire over an SRAM.
  None of the sign-off draw and the draws of seeds 1 to 8 reached it, so
  window (8, 14) is not DRC-checked. `make eco-drc-seeds` runs those draws,
  and `make eco-drc-windows` states which of them reached each window of the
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
ECO on its patched copy, the flow through global placement with
its checks of constraints, macros and supplies, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed design, and the
floorplan, four-state, grade-rule, scan shift, trunk-share and SLVT-share
checks, each own check also on its bad input. It took 9.5 minutes on a clean
clone of commit 605ed75 with an empty HOME ("ci: 13 passed, 0 failed").
The view checks need a routed layout and a whole sign-off run, so they run in
`make signoff` rather than in CI.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make place`, `make route`, `make eco` | the flow up to that stage, each stage saved under `build/flow` |
| `make gds`, `make views` | the GDS and the hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | release 1.0 from a clean checkout to GDS and the views, its whole sign-off, own checks and view checks, then the same for the release 1.1 ECO (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make eco-sources`, `make eco-synth`, `make eco-layout`, `make eco-build` | the patched copy and its cases, its synthesis, the ECO stages on the routed 1.0 database, and all of them with the GDS and views, under `build/eco` |
| `make eco-signoff` | the ECO's sign-off and every own and view check on the ECO layout |
| `make views-check`, `make views-check-fails` | read the hand-off views back, and show each check refusing a broken copy |
| `make scan-shift`, `make four-state`, `make grade-rules` | own checks that the sign-off command does not make |
| `make trunk-share`, `make slvt-share`, `make check-floorplan` | own layout checks |

`build/` is kept outside the repository (a link to a cache folder works), and
every result is rebuilt from committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named with their
versions in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures
and KLayout merges the GDS.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, pipeline, tables, hazard window, floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, reason codes, register map and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): the review findings, their fixes and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): testbench runs, results, surviving mutants and gaps
- [runs/runs.rst](runs/runs.rst): the table of runs and a record of each run that decided something
