Scan stitch by clock gate
=========================

Run R1 inserted 2,840 hold buffers at the clock tree stage and 2,629 more on global routes. Of the 919
ends that missed hold before the clock tree stage's repair, counted over both corners, 651 were scan
inputs (``SI``), the worst of them::

    u_table_access.slot_stage[104]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)      407.20  368.67  -38.53 (VIOLATED)
    u_table_access.symbol_capture[70]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)   414.70  378.83  -35.87 (VIOLATED)

and 262 were the event input registers (``u_event_intake.input_data``), which Clock buffers and the
event input registers covers.

Cause
-----

The stitch cut each clock's flops into chains by a serpentine through the die alone, so consecutive
flops of a chain often sat behind different clock gates. A shift from one gated subtree into another
sees the skew between them and the full late and early derate split of both branches, with no common
path to credit.

Fix
---

``scan::stitch`` now groups the flops of each clock by the net at their clock pin (the output of their
clock gate, or the clock itself), walks each group in a serpentine by location, and orders the groups
by a serpentine through their centres. A synchronizer's first stage still moves with its second and
shifts straight into it. A chain now changes clock group between 0 and 15 times.

.. list-table::
   :header-rows: 1

   * - Figure at the clock tree stage
     - R1
     - R2
   * - ends under the 15 ps hold margin
     - 2,737
     - 802
   * - scan inputs below 0 ps, both corners
     - 651
     - 4
   * - hold buffers inserted
     - 2,840
     - 1,024

Of R2's 802 ends, 140 at the slow corner and 143 at the fast one were below 0 ps, 129 of them the
event input registers. The rest met hold and were under the margin only. The chain lengths are unchanged (460 or 461 flops
on ``clk``, 118 on ``reg_clk``), and the floorplan and scan check passes.
