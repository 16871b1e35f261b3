Hold at every corner
====================

R12 passed sign-off with a worst hold slack of +4.4 ps at the typical corner, below the flow's own margin of
5 ps, while the slow (+8.9 ps) and fast (+6.9 ps) corners kept it. Run R13 finds the cause and fixes it in
the flow.

Cause
-----

The flow timed and repaired hold at the slow and fast corners only, so the typical corner was first seen at
sign-off. Its worst paths were scan inputs into scan flops of the multiplier and the table access. The
typical corner takes the same 11% late cell derate as the slow one but has faster cells than the slow corner,
so the derate on the capture clock weighs more against the short input path than at either other corner. From
R12's sign-off report at TT (times in ns)::

    0.1665 ^ u_table_access.slot_read[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)     reference register
    0.0000    0.1665 v input external delay
    0.0199    0.1890 v input80553/Y (BUFx16f_ASAP7_75t_R)
    0.0275    0.2166 v load_slew80743/Y (BUFx5_ASAP7_75t_R)
              0.2193 v u_notional_multiplier.partial_product[54]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)
    0.2005 ^ u_notional_multiplier.partial_product[54]$_DFF_P_/CLK
    0.0080    0.2085   clock uncertainty
    0.0064    0.2149   library hold time
              0.0044   slack (MET)

Reading R12's routed database with all three corners showed a second, smaller cause. The port budgets count
from the register nearest the mean clock arrival, which the constraints pick when they are read. The ECO stage
read them before the extracted wires were loaded and reported on the old pick, so its own report gave the
typical corner +7.5 ps on the same path where the constraints read after extraction gave +4.0 ps.

Fix
---

* The clock tree, route and ECO stages time and repair hold at the slow, typical and fast corners.
* The constraints are read again after every extraction, and after the placement estimate in the clock tree
  stage, so that the reference register follows the wires being timed.
* Each timing report adds a line with the worst hold slack of each corner.
* The route and ECO hold margin is 6 ps. Sign-off picks the reference register at each corner alone and the
  flow one register for all three, which moved port hold slacks by up to 1 ps on R12.

Result
------

R13 ran the whole flow with these changes at 8 threads (``make eco``), and sign-off's slack check ran on its
routed layout (``signoff run --only slack``)::

    eco: worst hold slack by corner slow 18.0, typical 13.7, fast 11.7 ps
    PASS  slack        45 of 45 items passed, 243 s
    figures: period_ns=1.2412 setup_slack_ns=0.086062 hold_slack_ns=0.011889

.. list-table::
   :header-rows: 1

   * - figure
     - R12 (sign-off)
     - R13 (flow)
     - R13 (sign-off)
   * - hold slack, SS
     - +8.9 ps
     - +18.0 ps
     - +19.4 ps
   * - hold slack, TT
     - +4.4 ps
     - +13.7 ps
     - +15.1 ps
   * - hold slack, FF
     - +6.9 ps
     - +11.7 ps
     - +11.9 ps
   * - setup slack, func SS
     - +83.3 ps
     - +73.9 ps
     - +86.1 ps
   * - placed cells
     - 48,517
     - 48,528
     - not run
   * - hold buffers
     - 514
     - 511
     - not run

The hold repair in the clock tree stage now sees the typical corner and puts a delay cell on the short
scan input paths (``hold91340``, 22 ps, on ``scan_in[3]``), so the worst hold path at TT is now an internal
register pair with +15.1 ps. The flow's hold figures lie within 1.4 ps of sign-off's at every corner. Only
the slack check of sign-off was run on R13; the whole run follows in the release run.
