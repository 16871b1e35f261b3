Release runs
============

A release is named by its commit. Its release run rebuilt it from a clean clone of that commit with an empty
``build/`` folder and signed it off with the release bars.

.. list-table::
   :header-rows: 1

   * - release
     - grade
     - commit
     - release run
   * - 1.0
     - 805.66 MHz
     - ff97ae7
     - R15
   * - 1.1
     - 805.66 MHz
     - 4274d71
     - R19
   * - 2.0
     - 876.56 MHz
     - f6ecd14
     - R22
   * - 2.1
     - 876.56 MHz, base with spare cells
     - e16bffe
     - R30
   * - 2.2
     - 876.56 MHz, metal fix of the 2.1 base
     - ce57e3d
     - R41

Release 2.2 (R41)
-----------------

Run R41 is the release run of release 2.2. It was made on a clean clone of commit ce57e3d with an empty
``build/`` folder, by one command at the pinned 8 threads::

    make signoff SIGNOFF_FLAGS=--release

That rebuilt release 1.0, the release 1.1 ECO, the 876.56 MHz grade of release 2.0 and the base of release
2.1 as R30 did, and then the 2.2 fix on the base's routed database, with its GDS, mask list and views, its
whole sign-off under the release bars, every own check, the fix's paths at their margins, the reach of the
free spares and every view check. It took 138 minutes and exited 0, on a faster machine than R30's.

A first attempt on the same commit, from a clone in a cache folder outside the project's working folder,
passed release 1.0 and the ECO, but its sign-off found no locked limits beside the clone, so ``lock`` was
not applicable in both runs (29 checks for the ECO instead of 30). It was stopped during the ECO's view
checks and is not used. R41 started again from an empty build folder in a clone beside the project, where
``lock`` compared the locked limits in every sign-off.

Releases 1.0 to 2.1, rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four released layouts came out byte for byte as before, and the base's spare map equals the committed
``grades/28s/spares.csv``::

    c684f97a50de132eb757658f2f09393c0a2272fc93eb8caf2ba87a312e312a26  synth/exposure_bank.v (R15 to R41)
    7d771dda9440b559fcb91e1c7ed01062f351a7382cdf77a7b520ca1d09728f54  flow/final.def (R15 to R41)
    ab57c198e45c6e83c7bf62facc8f64b0ae50c2f6dc25de966e677cd474db8812  eco/flow/final.def (R18 to R41)
    f95e5402185afa1a31024d6a736c0043de5180674c86aefc4eff83c32b1d2999  28g/flow/final.def (R21, R22, R30, R41)
    7f130d1d2758b2a8978ed7c2851fe1ffad3422453cb1dc2c8c295b8d0e6910bd  28s/flow/final.def (R27, R30, R41)

Their sign-offs repeated R30's::

    SIGNOFF PASS exposure_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exposure_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exposure_bank_28g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exposure_bank_28s: 31 passed; not applicable: antenna, levels, faults

Every own check and view check passed on all four.

The 2.2 fix
~~~~~~~~~~~

The fix's stages rebuilt R38's layout on the base that R41 had just built: its final DEF equals R38's and
R39's (``84b3c9e4...``), and the spare map and mask list that it wrote equal the committed
``eco22/spares.csv`` and ``eco22/masks.csv`` (sign-off's ``rebuilt``)::

    mask list: pass, 10 layers changed (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6), written to build/eco22/views/exposure_bank_masks.csv

Its sign-off, with the release bars, compared its figures with the record made from R39::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  gatesim      22 of 22 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 821 s
    PASS  drc          3 of 3 items passed, 850 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exposure_bank_28s_eco: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.1
   * - setup slack, func SS, TT, FF
     - +54.0, +336.9, +393.7 ps at 1.1408 ns
     - +54.0, +336.5, +393.7 ps
   * - hold slack, SS, TT, FF
     - +18.4, +10.7, +6.2 ps
     - +17.2, +10.7, +6.2 ps
   * - placed cells, spares used
     - 51,502, 14 of 1,064
     - 51,502, none of 1,064
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 25 (at most 25)
     - not applicable
   * - power at SS, static IR drop
     - 46.02 mW, 1.36%
     - 45.93 mW, 1.36%
   * - least margin on the fix's paths, hold and setup
     - 31.3 ps at FF, 184.7 ps at SS (margins 6 and 5 ps)
     - not applicable
   * - reach of the free spares: whole cluster, ``clk`` and ``reg_clk`` spare flops
     - 28.7, 26.7, 24.6 um (a figure, not a bar)
     - 28.7, 26.7, 24.6 um (at most 30)
   * - coverage, mutants
     - 99.7%, 99.1%; 27 of 30, 19 of 20
     - 99.7%, 99.1%; 27 of 30, 19 of 20

Every own check passed on the fixed layout: trunk share 99.7% on ``clk`` and 99.8% on ``reg_clk``, SLVT
11.0%, the floorplan against the base's, scan shift through all 16 chains (the base's lengths), four-state
on the patched RTL and the fixed netlist, the grade rules, the 23 nets of the fix timed at SS, TT and FF
(``fix_paths.csv``, 138 rows, as in R39), and the reach of the 1,050 free spares read from the fix's spare
map. Every view check passed on its views, each refusing its bad inputs. The views of release 2.2, from
``build/eco22/views``::

    commit ce57e3d9a795558121251779b156069b258f39e3
    71f97e0304f5eb93520557b74be2414bb480eaaac3dffae4d449333978d74ef2  exposure_bank.gds
    532f22b9b57a1617bcb85bf87f80511318ba444ae9a0ab931292dee528b50f69  exposure_bank.lef
    7b1dfb6b9f995329e47eb9df287d5538f4b6f6d49b9094094f7a5b360e488a9c  exposure_bank.v
    5688804d7f9a288d2e660d4cdd2aa412f89a6b09e6507bc7d76afa388ac89191  exposure_bank_func_slow.sdc
    eb7de8c83249875b0faa694ed764b72ee535b07303f001817e02be6f90e866e8  exposure_bank_func_typical.sdc
    17eb80d4dbd977f8508f92cb230c90b354e9199787e0cf2fdce6b880e032d19c  exposure_bank_func_fast.sdc
    ee691f1754eb7e76e2f8d983dc059c3df3bfe3fd9c328f2032a37fd1e3bc9418  exposure_bank_shift_slow.sdc
    b5bd3d21207b0bbe2d629d7c8c03d7760c983a9ece8e24f1f790857f48a078e9  exposure_bank_shift_typical.sdc
    a55852759c92ca7e6af1446bc843dcb53577f490814c02354e364562dc64db34  exposure_bank_shift_fast.sdc
    624a060caea2dacb4bf22e36006d21b822817f3924ab10564bdc825394c00c1e  exposure_bank_slow.lib
    da2d2bb58ce9a7f332f1875ec987bde9af5a8fe4e65e451eccf1e3a1e199f2cf  exposure_bank_slow.spef
    5a877a45e9d723a624d8882cbc5a7636a78ddffc474a25a8de5481f8a7c05bb2  exposure_bank_fast.lib
    4b1354b58133fd97b0ab39b391c6ae8fe9a7644e222a7b316d6807438cee9448  exposure_bank_fast.spef
    a852fe77c5443c448e73b1a83fc087513970a17bf3fefa84de5fed0d51589390  exposure_bank_spares.csv
    f7f14fd9945b622e58824c1178c284ae51b44e319f20ba7df190b5031355a919  exposure_bank_masks.csv

The GDS holds the time it was written in its library header, so its checksum is this run's alone. The
commits after ce57e3d change the documents, add the counter saturation check to CI and add seed 28 to the
ECO's DRC draws (ECO run record, Seed 28), none of which a product's build reads.

Release 2.1 (R30)
-----------------

Run R30 is the release run of release 2.1. It was made on a clean clone of commit e16bffe with an empty
``build/`` folder, by one command at the pinned 8 threads::

    make signoff SIGNOFF_FLAGS=--release

That rebuilt release 1.0, the release 1.1 ECO and the 876.56 MHz grade as R22 did, and then the base from
synthesis to its views and spare map, with its whole sign-off under the release bars, every own check and
every view check. It took 222 minutes and exited 0. CI ran twice on clean clones at low priority beside
it (README). The commits after e16bffe change the documents, CI's list of steps and add the picture of the
spare clusters with its generator, which no product's build reads.

Releases 1.0, 1.1 and 2.0, rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the flow's new settings off, the three released layouts came out byte for byte as before::

    c684f97a50de132eb757658f2f09393c0a2272fc93eb8caf2ba87a312e312a26  synth/exposure_bank.v (R15, R19, R22, R30)
    7d771dda9440b559fcb91e1c7ed01062f351a7382cdf77a7b520ca1d09728f54  flow/final.def (R15, R19, R22, R30)
    ab57c198e45c6e83c7bf62facc8f64b0ae50c2f6dc25de966e677cd474db8812  eco/flow/final.def (R18, R19, R22, R30)
    f95e5402185afa1a31024d6a736c0043de5180674c86aefc4eff83c32b1d2999  28g/flow/final.def (R21, R22, R30)

Their sign-offs repeated R22's::

    SIGNOFF PASS exposure_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exposure_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exposure_bank_28g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check and view check passed on all three.

The base
~~~~~~~~

The base's flow rebuilt R27's layout: its final DEF equals R27's (``7f130d1d...``), and the spare map that
the flow wrote equals the committed ``grades/28s/spares.csv`` (sign-off's ``rebuilt`` check). Its sign-off,
with the release bars, compared its figures with the record made from R27::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 251 s
    PASS  electrical   13 of 13 items passed, 259 s
    PASS  slack        45 of 45 items passed, 264 s
    PASS  ir           2 of 2 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1926 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exposure_bank_28s: 31 passed; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - setup slack, func SS, TT, FF
     - +54.0, +336.5, +393.7 ps at 1.1408 ns
     - +83.3, +338.8, +400.8 ps
   * - hold slack, SS, TT, FF
     - +17.2, +10.7, +6.2 ps
     - +17.9, +13.5, +10.6 ps
   * - placed cells, of which spares
     - 51,502, 1,064
     - 50,237, none
   * - SLVT share
     - 11.0%
     - 10.9%
   * - power at SS, static IR drop
     - 45.93 mW, 1.36%
     - 45.61 mW, 1.93%
   * - spare reach: whole cluster, ``clk`` and ``reg_clk`` spare flops
     - 28.7, 26.7, 24.6 um (at most 30)
     - not applicable
   * - coverage, mutants
     - 99.7%, 99.1%; 27 of 30, 19 of 20
     - 99.7%, 99.1%; 27 of 30, 19 of 20

Every own check passed on the base's layout: trunk share 99.7% on ``clk`` and 99.8% on ``reg_clk``, SLVT
11.0%, the floorplan with 1.0's pins, scan shift through all 16 chains with the spare flops, four-state on
the patched RTL and the base's routed netlist, the grade rules and the spare reach. Every view check passed on its views, each refusing
its bad inputs. The views of release 2.1, from ``build/28s/views``::

    commit e16bffe07bc37a03c6c97c9d319f77f0e73c8de3
    ae5cce75344875f849529e12ef301ba84b55c8e4a644a531996eefbd93b8ecc5  exposure_bank.gds
    373db918b974642da61ed9a2ab46e2e5726a6707c6938a41b75130fe8a4245e0  exposure_bank.lef
    c4b730d3f3671a7fae4a892270a2ffd6b6adb8e0af1f74021db5511e12dbb5c0  exposure_bank.v
    480264b772415bdf1e0bb5ba8ae260e50bf422a0b7d0505546451fe67bbb4fa3  exposure_bank_func_slow.sdc
    40e007c10f5ef647a990dd77e7513f7b89f1bbedf41ef914a661cf8df01e1ff9  exposure_bank_func_typical.sdc
    404db4327f488fcbe42be3a429ba29f8a3da9122f339970c7256361f248d3821  exposure_bank_func_fast.sdc
    ee691f1754eb7e76e2f8d983dc059c3df3bfe3fd9c328f2032a37fd1e3bc9418  exposure_bank_shift_slow.sdc
    b5bd3d21207b0bbe2d629d7c8c03d7760c983a9ece8e24f1f790857f48a078e9  exposure_bank_shift_typical.sdc
    a55852759c92ca7e6af1446bc843dcb53577f490814c02354e364562dc64db34  exposure_bank_shift_fast.sdc
    6e969adb3fea625b7ea1d406d23b84c9a2f82290211ae876f7e44fb3f4ef4323  exposure_bank_slow.lib
    4a8413b84173abec1ecbe0997ab7323528f1de4034fdc82a5eedfd6e261c3b50  exposure_bank_slow.spef
    90979a5e5447c42e5768c9ac6e0c1081ff7935b11e1350a492d9382987f9a3b7  exposure_bank_fast.lib
    0b4951b84de72a72de03b66371fe74ed7da21d2a485ccfce72d7e5a549df61e1  exposure_bank_fast.spef
    499fff8b2931a6a706844304daef4490124d4337647821780602db9de57744a7  exposure_bank_spares.csv

Release 2.0 (R22)
-----------------

Run R22 is the release run of release 2.0. It was made on a clean clone of commit f6ecd14 with an empty
``build/`` folder, by one command at the pinned 8 threads::

    make signoff SIGNOFF_FLAGS=--release

That rebuilt release 1.0 from synthesis to its views and ran its whole sign-off with the release bars, its own
checks and its view checks, then the release 1.1 ECO on the routed 1.0 database with the same, and then the
876.56 MHz grade from synthesis of the patched RTL to its views, with its whole sign-off under the release
bars, every own check and every view check. It took 112.9 minutes and exited 0.

A first attempt on commit da87624 passed release 1.0 and the ECO, and then stopped before the grade's
views, because the grade's make file had put the period's stamp word among the views' file prerequisites::

    make[2]: *** No rule to make target 'build/28g/views/slow.done', needed by 'standalone-sdc'.  Stop.

Commit f6ecd14 keeps that word in the stamps alone, and R22 started again from an empty build folder.

Releases 1.0 and 1.1, rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's synthesized netlist and final DEF equal R15's byte for byte, and the ECO's final DEF equals
R18's::

    c684f97a50de132eb757658f2f09393c0a2272fc93eb8caf2ba87a312e312a26  synth/exposure_bank.v (R15, R19, R22)
    7d771dda9440b559fcb91e1c7ed01062f351a7382cdf77a7b520ca1d09728f54  flow/final.def (R15, R19, R22)
    ab57c198e45c6e83c7bf62facc8f64b0ae50c2f6dc25de966e677cd474db8812  eco/flow/final.def (R18, R19, R22)

Both sign-offs repeated R19's, with every figure as in R19::

    SIGNOFF PASS exposure_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exposure_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check and view check passed on both. The DRC window statement is no longer part of the ECO's
checks (ECO run record, DRC windows).

The 876.56 MHz grade
~~~~~~~~~~~~~~~~~~~~

The grade's flow rebuilt R21's layout: its final DEF equals R21's (``f95e5402...2d2999``). Its sign-off,
with the release bars, compared its figures with the record made from R21::

    PASS  frozen       3 of 3 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  slack        45 of 45 items passed, 218 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  drc          3 of 3 items passed, 1254 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exposure_bank_28g: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.1
   * - setup slack, func SS, TT, FF
     - +83.3, +338.8, +400.8 ps at 1.1408 ns
     - +60.0 ps at SS, at 1.2412 ns
   * - hold slack, SS, TT, FF
     - +17.9, +13.5, +10.6 ps
     - +18.6, +10.1, +8.7 ps
   * - placed cells, registers
     - 50,237, 7,480
     - 48,109, 7,480
   * - SLVT share
     - 10.9%
     - 7.1%
   * - power at SS, static IR drop
     - 45.61 mW, 1.93%
     - 43.08 mW, 1.37%
   * - clock skew, mean clock arrival at SS
     - 28.3 ps, 293.1 ps
     - 28.8 ps, 281.8 ps (1.0's tree, R15)
   * - coverage, mutants
     - 99.7%, 99.1%; 27 of 30, 19 of 20
     - 99.7%, 99.1%; 27 of 30, 19 of 20

Every own check passed on the grade's layout: trunk share 99.6% on ``clk`` and 99.8% on ``reg_clk``, SLVT
10.9%, the floorplan with 1.0's pins, scan shift through all 16 chains, four-state on the patched RTL and the
grade's routed netlist, and the grade rules. Every view check passed on its views, each refusing its bad
inputs. The views of release 2.0, from ``build/28g/views``::

    commit f6ecd14b87416e71b5acd323ffab9106c505fc87
    4f543c2c57b70792710d7af21393ff13c4ed3fef91753b2130d8d52e1e83fc9a  exposure_bank.gds
    8b93e250aeb443552954f76b9afd95b87566c3553aa96695a32ff5b3709dd97f  exposure_bank.lef
    c0117952e2cdbe785c0a7d7e555b10527eedb44d0c003e73357f41b59de40fed  exposure_bank.v
    6af31f75fcebf019d151038d8134866a1676a1d654222b549a0ac4aac189b4da  exposure_bank_func_slow.sdc
    e1e2f36921295fdafaa1bc134c118b61ec1784617bae3b39ed59f99dd6362394  exposure_bank_func_typical.sdc
    d9e8cfa8057ef8a526d3a7d8d89186a47a37f7c723add03688bf783aed408bb9  exposure_bank_func_fast.sdc
    12723db30c5afef5779a476042ec6be926f13c60e141b65194a759c52eed39d5  exposure_bank_shift_slow.sdc
    aced77242b87fa791ebeb0953437681d1f969882d7491ccfad939126bd204946  exposure_bank_shift_typical.sdc
    b1d52e96557f2a83403f8a9a3db3b24ca8dd243fa4defb7080ed2de1d392ae46  exposure_bank_shift_fast.sdc
    dad744241255c4af157e397a7de2aa544238d136d16691891a6d7bd4e037e8c7  exposure_bank_slow.lib
    6e35acf14ec54dd1c90649d06cf4f35d88bd50c6f3caad79526d24a1d5b6912a  exposure_bank_slow.spef
    fe37b97767e515e6c46d8893af5ea76f06735e3912513d640d966b0f7abfa96a  exposure_bank_fast.lib
    d25080e031e49923a93f275251d756c8bf1445e372e1a4fbb9784d89ffffa1f0  exposure_bank_fast.spef

The abstract has 1.0's outline and pins (``make GRADE=28g views-lef``). The standalone constraints carry
the grade's period of 1140.8 ps, the grade's rules and the budgets counted from the register nearest the
mean clock arrival of the grade's layout.


Release 1.1 (R19)
-----------------

Run R19 is the release run of release 1.1. It was made on a clean clone of commit 4274d71 with an empty
``build/`` folder, by one command at the pinned 8 threads::

    make signoff SIGNOFF_FLAGS=--release

That rebuilt release 1.0 from synthesis to its views and ran its whole sign-off with the release bars, its own
checks and its view checks, then made the patched copy, its synthesis and the ECO stages on the routed 1.0
database, and ran the ECO's whole sign-off with the release bars, every own check and view check on the ECO
layout and the DRC window coverage of the change. It took 84.7 minutes and exited 0.

Release 1.0, rebuilt
~~~~~~~~~~~~~~~~~~~~

The synthesized netlist and the final DEF of R19's release 1.0 equal R15's byte for byte::

    c684f97a50de132eb757658f2f09393c0a2272fc93eb8caf2ba87a312e312a26  synth/exposure_bank.v (R15 and R19)
    7d771dda9440b559fcb91e1c7ed01062f351a7382cdf77a7b520ca1d09728f54  flow/final.def (R15 and R19)

Its sign-off gave ``SIGNOFF PASS exposure_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` with the record check passing against ``signoff.csv``, and every own check and view check passed.
Its LEF, netlist, Liberty and SPEF views equal R15's. The constraints are now handed off as six standalone
files, one for each mode and corner, in place of R15's copy of the source file.

Release 1.1, the ECO
~~~~~~~~~~~~~~~~~~~~

The ECO stages rebuilt R18's layout: the final DEF of R19's ECO equals R18's
(``ab57c198...4db8812``), and the flow's own report read +46.8 ps setup and +9.2 ps hold as in R18. The
ECO's sign-off, with the release bars, compared its figures with the record made from R18::

    PASS  frozen       6 of 6 items passed, 184 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  drc          3 of 3 items passed, 1170 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exposure_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func SS
     - +60.2 ps
     - +60.0 ps
   * - hold slack, SS, TT, FF
     - +18.6, +10.1, +9.0 ps
     - +18.6, +10.1, +8.7 ps
   * - placed cells, registers
     - 48,088, 7,479
     - 48,109, 7,480
   * - cells added, removed, moved, resized
     - 
     - 21, 0, 0, 0
   * - nets rerouted
     - 
     - 58
   * - power at SS, static IR drop
     - 42.96 mW, 1.37%
     - 43.08 mW, 1.37%
   * - coverage, mutants
     - 99.7%, 99.1%; 27 of 30, 19 of 20
     - 99.7%, 99.1%; 27 of 30, 19 of 20

Every own check passed on the ECO layout (trunk share 99.6% on both clocks, SLVT 7.1%, the floorplan with
chain 4 at 492 flops, scan shift, four-state on the patched RTL and the ECO netlist, grade rules), and every
view check passed on the ECO's views, each refusing its bad inputs.
The DRC window coverage of the change repeated R18's: the sign-off draw and seed 1's reached 18 of the 19
windows that hold a new cell or a rerouted wire, and the kit's deck, run on a clip of the last one, found
nothing outside the stock rules::

    windows: 19 needed by 21 new cells and 58 rerouted nets, 18 covered
    not covered: window (8, 14) at x 78.08, y 134.11 with net net84025
    stand-in: window (8, 14) checked by the kit's deck on .../drc_stand_in/window_8_14.gds: 318 markers in the window, 0 outside the stock rules
    DRC WINDOWS PASS: 18 windows of the change checked in the sign-off draws, 1 by the kit's deck here, since no draw reached them

That stand-in run of the kit's deck has since been removed, because it copied a check that the sign-off
command makes. Window (8, 14) was reached by none of the draws of seeds 1 to 8 either, so it is not
DRC-checked (ECO run record, DRC windows).

The views of release 1.1, from ``build/eco/views``::

    commit 4274d71da457c0c3e50cf776bf71acd8478229f1
    fb3ad560ed55b117d9dc6b9a37c2e8ba0e3afe2ae00756bda1fb5e602bbe7c97  exposure_bank.gds
    738c7d28719533a76e28036f157d12f4cdbbc4321ca31f30127c4e58e2c69398  exposure_bank.lef
    5062924dcda10a8326abd8ec18f4c5cb0eadc2ee31bae0c1aa01068679a0b067  exposure_bank.v
    714bc8ff0f5b12a7d22f2966f3da78414381d3ca8edd4f17df5cbb6387286ee6  exposure_bank_func_slow.sdc
    e05daecc6fe29a14a75060aa9a23c8521347ab74ba32e419325d16dbe971fe20  exposure_bank_func_typical.sdc
    3e216b023d55674911fb04e4782d0d211a89f7742874c06e65385537e1872099  exposure_bank_func_fast.sdc
    462954fb25ba8df408d8d1d613e42dda3170df73ecbeeefa372e05c297d0ce49  exposure_bank_shift_slow.sdc
    097d6ae8f33757e9576e9dc9473ea15cd5f0a234144b1d00d7c4a826ad415e2e  exposure_bank_shift_typical.sdc
    6719bc07bad53f7287231a8cbdcc76c659a351915ef6e22f6b64e46823676eca  exposure_bank_shift_fast.sdc
    7857c0091a14329288470281b93340a26206bf9d177a69b2479102b9752b1065  exposure_bank_slow.lib
    e43cc1a82dc5060f8f08c74499bf8caedf23ce7881fb15851b1c01ea641097de  exposure_bank_slow.spef
    84c3331d5fad732b8ab080ed5f753244bf96d6d7ca8c8c7eb7df5a4fd162619a  exposure_bank_fast.lib
    110b34b10454665228d7be3c0617e0584ce221d3192b1d60c6760ae6f6b82b7e  exposure_bank_fast.spef

The ECO's abstract has 1.0's pins and outline (``make views-lef``). It lists the supply pins first, because
the ECO's last stage reads its layout from DEF, and a few obstruction rectangles follow the rerouted wires.
The standalone constraints count the port budgets from the register nearest the mean clock arrival of the
ECO layout. At func SS that is ``u_exposure_core.u_update.g_margin[9].g_limit.g_increment.margin_q[1]`` on
``clk``, in place of 1.0's ``u_table_access.slot_stage[28]``, since the new flop moved the mean, and
``u_reg_port.reg_rdata_q[22]`` on ``reg_clk`` as in 1.0. The view check holds each file to the block's own
constraints on the ECO layout.


Release 1.0 (R15)
-----------------

Run R15 is the release run of release 1.0. It was made on a clean clone of commit ff97ae7 with an empty
``build/`` folder, by one command at the pinned 8 threads::

    make signoff SIGNOFF_FLAGS=--release

That rebuilt synthesis, every layout stage, the GDS and the hand-off views, ran the whole sign-off with the
release bars, then every own check and every view check with its bad inputs. It took 33.5 minutes and
exited 0.

Rebuilt layout
~~~~~~~~~~~~~~

The final DEF of R15 is byte for byte the one of R14, which was built in the working tree from the same RTL
and flow, so the rebuild repeats exactly. It does not equal R12's layout, because the flow now repairs hold
at the typical corner (R13) and the RTL has the ``INJECT`` fix (R14), which synthesized to 612 fewer cells.

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R15
   * - synthesized cells
     - 37,050
     - 36,438
   * - placed cells
     - 48,517
     - 48,088
   * - cell area
     - 6,925.7 um2
     - 6,738.2 um2
   * - wire length
     - 491,948 um
     - 492,824 um
   * - setup slack, func SS
     - +83.3 ps
     - +60.2 ps
   * - hold slack, SS, TT, FF
     - +8.9, +4.4, +6.9 ps
     - +18.6, +10.1, +9.0 ps

Sign-off
~~~~~~~~

::

    PASS  slack        45 of 45 items passed, 179 s
    PASS  drc          3 of 3 items passed, 1255 s
            note: the deck ran on 125 of the die's 621 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS exposure_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run with ``signoff.csv`` as recorded from R14 and passed on all 18 figures.
The run was made with ``--release``, and no pending row stands.

Own checks and view checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    trunk clk: 21 nets, 850.0 um, of which 846.7 um on M6 and M7 (99.6%, target 90%)
    trunk reg_clk: 2 nets, 88.2 um, of which 87.8 um on M6 and M7 (99.6%, target 90%)
    slvt: 3424 of 48088 cells (7.1%, limit 28%); LVT 7653, RVT 37011
    check_floorplan: PASS
    scan_shift: PASS in 5 s
    four_state: PASS
    check_grade_rules: PASS
    check_lef: PASS
    parent_timing slow: PASS
    parent_timing fast: PASS
    check_views_netlist: PASS
    check_views_gds: PASS
    check_views_sdc: PASS

Each view check then refused its bad inputs: an abstract with ``clk`` moved, without ``reg_ack`` and with the
keep-out open on M6; a slow model without the hold arc of ``event_valid`` and with ``verdict_valid`` 400 ps
later; a netlist with one cell swapped; a GDS with a second top cell and one with a wider outline; and
constraints without the SRAM derate and the timer's own written constraints, which lose the exceptions'
reasons.

Views
~~~~~

``make views`` wrote this manifest with the views of R15::

    commit ff97ae793123885bfbc2585bec948fa6fe6efa7e
    17be724899eb8e8dbc42e74a273be94d4bfee219e58a2a7051f78c6cf5986fda  exposure_bank.gds
    7cb329df1839e302d72667273b0a82f73fb5ba5cf15bb23f82d7167084089f99  exposure_bank.lef
    8a01311cbf36784d378eb0b0d110fc3ad209ba7d3b910160c9aed6a16c53192a  exposure_bank.v
    3a99dcbef5a2ee150624684a1debec6ef0d9fd766bc28883f98ee2f99009c68e  exposure_bank.sdc
    e8b1037ca44ae300de2e9928d0962689fe377b64216c15328ec3dac69dfb76cf  exposure_bank_slow.lib
    f2747a2867da42015e5748e8208d2027481624617470770d49d0e5cab1e1366a  exposure_bank_slow.spef
    e232bf82017b121d02a8fa1773171aa3039173132b9cb85077018678dafb4cf5  exposure_bank_fast.lib
    6034e19cdcf9632d6b871c3867c01178ba35e6f3732112cf2c514bd005f5f00a  exposure_bank_fast.spef

The LEF, netlist, constraints, Liberty and SPEF files equal those of R14. The GDS differs from R14's in 1,680
bytes, and KLayout's layout comparison finds the two layouts equal. The ten SRAM macros stay empty cells in
the GDS, since the kit has no layout for them.

Not checked
~~~~~~~~~~~

* DRC ran on 125 of the die's 621 windows, as the sign-off command draws them.
* Paths through the SRAMs, their power and the IR drop rest on typical-only macro views, derated in place of
  corner views, so those figures are estimates.
* The models were timed in a minimal parent only, not in the chip.
