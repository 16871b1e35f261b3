The whole sign-off run
======================

We ran the whole sign-off command for the first time on R11, through ``make signoff``. Every
check passed but two:

::

    FAIL  crossings    7 of 8 items passed, 127 s
            fail reset/rst_n: rst_n reaches u_exposure_core.g_rule[10].u_rule.u_count_gate.u_icg.ENA,
            which is no flip-flop ... and 3847 more
    ERROR record       0 of 1 items passed, 0 s

Cause
-----

The reset synchronizer's ``test_mode`` bypass was a free mux in the RTL, and synthesis built it as an
``AOI222`` with a consensus term, the raw reset ANDed with the inverted second stage. Logically the
term is redundant, but it is a path from ``rst_n`` to the synchronized reset that the case analysis
of ``test_mode`` low does not cut, so the crossing check saw the raw reset reach every register with
a synchronous reset and every clock gate enable. The record check failed only because no
``runs/signoff.csv`` had been written yet.

Fix
---

The bypass is now a kit ``AND2x2`` of ``test_mode`` and the raw reset, instantiated in the
``reset_sync`` wrapper and kept through synthesis and layout, and ORed with the synchronized reset.
A ``test_mode`` of 0 now cuts the raw reset at that gate. The bench, coverage and mutant results were
unchanged. The whole run on R12 was made with ``--record``, which wrote ``runs/signoff.csv``.

Result on R12 (commit a26e285)
------------------------------

::

    PASS  crossings    8 of 8 items passed, 168 s
    PASS  slack        45 of 45 items passed, 151 s
    PASS  drc          3 of 3 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1085 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS exposure_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R11 (partial runs)
     - R12 (whole run)
   * - setup slack, func SS
     - +51.2 ps
     - +83.3 ps
   * - hold slack, worst corner
     - +6.9 ps
     - +4.4 ps (TT), +6.9 ps (FF), +8.9 ps (SS)
   * - clock skew, clock slew at registers
     - 26.9 ps, 32.1 ps
     - 29.9 ps, 31.5 ps
   * - placed cells
     - 48,544
     - 48,517
   * - static IR drop
     - 1.37%
     - 1.41% (8.9 mV)
   * - power
     - 42.9 mW
     - 43.1 mW
   * - coverage, lines and branches
     - not run
     - 99.7%, 99.1%
   * - mutants, all and control
     - not run
     - 26 of 30, 19 of 20
   * - crossings
     - fail
     - pass

The own checks passed on R12 too: clock trunk 99.6% on M6 and M7 for ``clk`` and 99.8% for
``reg_clk``, SLVT 10.3%, the floorplan and scan check, the scan shift through all sixteen chains,
the four-state simulation on the RTL and the synthesized netlist, and the grade rules.

What the run leaves out: DRC ran on 125 of the die's 621 windows, the SRAMs are black boxes in LVS
and DRC, and every path through an SRAM, as well as the IR drop, rests on typical-only macro views
and is an estimate. The record check compares nothing on the run that writes the file.
