# Chondrite-PTR exposure bank

`exposure_bank` is the account exposure accumulator bank of the Chondrite-PTR
pre-trade risk gateway. It keeps, for 512 accounts, the open notional, the
buying power used and the net position in each symbol, checks every new order
against the account's limits, and answers each order event with a verdict seven
cycles after it arrives, at one event every two cycles of its 805.66 MHz clock.
It is one flat ASAP7 block with ten SRAM macros, closed under the long-life
grade's rules (an extra 6% late derate for aging, 100 ps data and 60 ps clock
transitions, the clock trunk on M6 and M7).

![Routed layout](runs/layout.png)

## Release 1.0

Release 1.0 is commit ff97ae7 (tag `v1.0`). Its release run R15 rebuilt
everything from a clean clone with `make signoff SIGNOFF_FLAGS=--release`:
synthesis, layout, GDS and the hand-off views, then the whole sign-off with
the release bars (SIGNOFF PASS, 29 checks passed, the record check among
them), every own check and every view check. The hand-off set of that run is
the GDS, the LEF abstract, the routed netlist, the constraints by mode with the
grade rules, and Liberty and SPEF for the slow and fast corners. The
[record of the release run](runs/release.rst) lists the views with their
checksums, and [doc/integration.rst](doc/integration.rst) tells a chip team how
to place and time the block.

## Targets and results

Figures are from run R15 on commit ff97ae7. Timing is at SS, 0.63 V, 100 C
with 5% variation and the 6% aging derate, and hold also at TT and FF.

| target | limit | measured |
|---|---|---|
| core clock | 805.66 MHz (1.2412 ns) | met, setup slack +60.2 ps at SS |
| hold | 0 ps or more, 8 ps uncertainty; the flow repairs to 6 ps | +18.6 ps (SS), +10.1 ps (TT), +9.0 ps (FF) |
| setup uncertainty | 37 ps | 37 ps in the constraints |
| port budgets | event in 500 ps, verdict out 560 ps, register port 5 ns | met in both modes, and at a parent from the Liberty models (`make views-liberty`) |
| transition | 100 ps data, 60 ps clock | met; 31.5 ps at clock pins |
| aging derate | 11% late on cells, 16% on SRAMs at SS | in force, also in the handed-off constraints (`make grade-rules`, `make views-sdc`) |
| latency | 12 cycles at most | 7 cycles, every event |
| throughput | 500 events per 1,000 cycles | 500.0 (403 million events per second) |
| SLVT share | 28% of cells at most | 7.1% (`make slvt-share`) |
| clock trunk on M6 and M7 | 90% at least | 99.6% `clk`, 99.6% `reg_clk` (`make trunk-share`) |
| static IR drop | 2% per rail | 1.37% (8.6 mV) |
| placed instances | about 50,000 | 48,088 at 16 rules |
| outline | die area 58,600 um2 at most; 52% starting utilization at an aspect of 1.2 | 58,058.7 um2 (263.52 x 220.32 um); 52.5% at 1.2 |
| routing layers | signals on M1 to M7, power on M8 and M9 | met (`make check-floorplan`) |
| monitor keep-out | 30 x 30 um south-east, nothing on M1 to M7 | met (`make check-floorplan`, `make views-lef`) |
| scan | 16 chains of 1,000 flops at most | 15 of 490 or 491 on `clk`, 1 of 118 on `reg_clk` (`make scan-shift`) |
| DRC, LVS | no error beyond a stock block's | pass |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.7%, 99.1%; 27 of 30, 19 of 20 |
| power | none set | 42.96 mW at SS |


## Status

The block is signed off and released: R15 gave SIGNOFF PASS under the release
bars with no pending row, and every own check and view check passed. The RTL
was frozen at commit a26e285 and has changed once since, at commit 22f072c,
for a failing test (a write to `INJECT` could lose its armed bit). The later
commits after ff97ae7 change documents only.

Open, and not part of sign-off:

- Paths through the SRAMs, their power and the IR drop rest on the macros'
  typical-only views, derated in place of corner views, so those figures are
  estimates.
- DRC ran on 125 of the die's 621 windows, as the sign-off command draws them.
- The Liberty models' clock-to-output arcs carry no derate, so a parent must
  derate the models as it derates its own cells; the integration notes say
  how. The handed-off constraints source the sign-off command's SDC helper
  for the port budgets, so a parent that reads them needs that helper.
- The testbench does not reach counter saturation at 2^32, and three mutants
  survive (an SRAM enabled while idle or in reset, which no port shows, and a
  counter clock gate held open); [doc/verification.rst](doc/verification.rst)
  gives the reasons.


## Using the repository

The test command, which CI runs on every landing:

    make ci

It runs the model's self-test, the sign-off command's function checks (lock,
design, bench, coverage and mutants), the flow through global placement with
its checks of constraints, macros and supplies, the equivalence of the placed
netlist with the RTL, the early sign-off on the placed design, and the
floorplan, four-state, grade-rule, scan shift, trunk-share and SLVT-share
checks, each own check also on its bad input. It takes about seven minutes.
The view checks need a routed layout and a whole sign-off run, so they run in
`make signoff` rather than in CI.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `make place`, `make route`, `make eco` | the flow up to that stage, each stage saved under `build/flow` |
| `make gds`, `make views` | the GDS and the hand-off views (LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole sign-off, the own checks and the view checks (`SIGNOFF_FLAGS=--release` for the release bars) |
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
