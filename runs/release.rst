Release run
===========

Run R15 is the release run of the block. It was made on a clean clone of commit ff97ae7 with an empty
``build/`` folder, by one command at the pinned 8 threads::

    make signoff SIGNOFF_FLAGS=--release

That rebuilt synthesis, every layout stage, the GDS and the hand-off views, ran the whole sign-off with the
release bars, then every own check and every view check with its bad inputs. It took 33.5 minutes and
exited 0.

Rebuilt layout
--------------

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
--------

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
--------------------------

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
-----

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
-----------

* DRC ran on 125 of the die's 621 windows, as the sign-off command draws them.
* Paths through the SRAMs, their power and the IR drop rest on typical-only macro views, derated in place of
  corner views, so those figures are estimates.
* The models were timed in a minimal parent only, not in the chip.
