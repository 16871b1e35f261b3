namespace eval ::hooks {}

# The clock trunk keeps to M6 and M7 in global and detailed routing.
proc ::hooks::after_clock_tree {} {
    foreach net $::flow::trunk_nets {
        set_net_routing -layers $::trunk_layers [get_nets $net]
    }
}

# Hold repair here also pads ends that already meet the margin, for coupling that sign-off does not count, and
# aims the others past it. On global routes that took 782 buffers for 79 ends within 5 ps of the margin.
# -hold_missed_only and -hold_beyond 0 repair only the ends under the margin, and to the margin, as OpenROAD's
# repair_timing does.
proc ::hooks::repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -hold_beyond 0
}

# Before detailed routing, setup repair here sizes all cells together, for slack and area, whatever ends fail.
# At the clock tree stage that resized 24,617 cells and inserted 6,483 buffers for 43 failing ends.
# -few_cells changes the cells of failing paths alone: 120 cells there, and no buffer.
proc ::hooks::repair_setup {margin} {
    repair_timing -setup -few_cells -setup_margin $margin
}

# On a placement, setup repair here meets the clock by sizing alone and then goes on to buffer and rebuild
# logic for slack that is not asked for: at 16 rules it added 6,300 buffers after sizing had reached +85 ps.
# The moves are kept to sizing, pin swaps and threshold swaps, which reached +90 ps with no cell added.
proc ::hooks::repair_placement {margin} {
    repair_timing -setup -setup_margin $margin -sequence {size swap vt_swap}
}
