source flow/lib.tcl
source flow/settings.tcl
source flow/scan.tcl
flow::start floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# OUTLINE
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site $site
source $::env(KIT_TRACKS)

# MONITOR KEEP-OUT
# The south-east corner of the die is left to the thermal and aging monitor: no cells and no wires below M8.
set keepout_x0 [expr {$die_x1 - $keepout_size}]
set keepout_y1 $keepout_size
set keepout [odb::dbBlockage_create $block [expr {round($keepout_x0 * $dbu)}] 0 [expr {round($die_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_x0 * $dbu)}] 0 [expr {round($die_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# Rows stop short of a band around the keep-out as well, so that no cell, and so no bus, comes within it and the
# clock trunk has M6 and M7 there.
set clearance_x0 [expr {$keepout_x0 - $keepout_clearance}]
set clearance_y1 [expr {$keepout_y1 + $keepout_clearance}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($clearance_y1 * $dbu) || [$box xMax] <= round($clearance_x0 * $dbu)} {
        continue
    }
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set sites [expr {(round($clearance_x0 * $dbu) - $row_x) / $site_width}]
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $row_x $row_y $orient HORIZONTAL $sites $site_width
}

# MACROS
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Places a macro with its pins on the M4 tracks, moved back by whole tracks where that snap takes it past the
# core edge.
proc place_flush {name x y orient} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pitch 0.048
    set inst [$block findInst $name]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location "$x $y" -orientation $orient
        set box [$inst getBBox]
        if {[$box xMax] > [$core xMax]} {
            set x [expr {$x - $pitch}]
        } elseif {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $pitch}]
        } else {
            return
        }
    }
    flow::fail "macro $name does not fit at its place"
}

set state_macros [macros_of *state*]
set limit_macros [macros_of *limit*]
set position_macros [macros_of *position*]
set price_macros [macros_of *price*]
set all_macros [macros_of *]
if {[llength $state_macros] != 2 || [llength $limit_macros] != 2 || [llength $position_macros] != 4 || [llength $price_macros] != 2 || [llength $all_macros] != 10} {
    flow::fail "expected 2 state, 2 limit, 4 position and 2 price macros, found [llength $all_macros]: $all_macros"
}

# Price pair flush with the north-east corner, pins facing each other across their channel. The low half of the
# price row (bits 38:0) is the inner macro.
lassign [macro_size [lindex $price_macros 0]] price_width price_height
set price_outer_x [expr {$core_x1 - $price_width}]
set price_inner_x [expr {$price_outer_x - $price_channel - $price_width}]
set price_y [expr {$core_y1 - $price_height}]
place_flush [lindex $price_macros 0] $price_inner_x $price_y MY
place_flush [lindex $price_macros 1] $price_outer_x $price_y R0

# Two rows of four, west to east: state (pins west, facing the logic), a position pair sharing one channel, and
# the limit table facing its own channel. The north row holds the even banks, the south row the odd ones.
lassign [macro_size [lindex $state_macros 0]] state_width row_height
lassign [macro_size [lindex $position_macros 0]] position_width
set row_width [expr {2 * $state_width + 2 * $position_width + $macro_back_gap + $position_channel + $limit_channel}]
set field_x [expr {$price_inner_x - $price_gap - $row_width}]
set north_y [expr {$core_y1 - $row_height}]
set south_y $core_y0

set state_x $field_x
set position_west_x [expr {$state_x + $state_width + $macro_back_gap}]
set position_east_x [expr {$position_west_x + $position_width + $position_channel}]
set limit_x [expr {$position_east_x + $position_width + $limit_channel}]

set position_north [list [lindex $position_macros 0] [lindex $position_macros 1]]
set position_south [list [lindex $position_macros 2] [lindex $position_macros 3]]
foreach y [list $north_y $south_y] row {0 1} {
    place_flush [lindex $state_macros $row] $state_x $y R0
    place_flush [lindex $position_macros [expr {2 * $row}]] $position_west_x $y MY
    place_flush [lindex $position_macros [expr {2 * $row + 1}]] $position_east_x $y R0
    place_flush [lindex $limit_macros $row] $limit_x $y R0
}
foreach name $all_macros {
    [$block findInst $name] setPlacementStatus FIRM
}
puts "floorplan: logic west of x = [format %.1f $field_x] um, central channel y [format %.1f [expr {$south_y + $row_height}]] to [format %.1f $north_y] um"

# PINS
# Event and verdict pins and rst_n on M4 in the middle of the west edge, beside the order path. clk enters on M6
# in the middle of them, so that the trunk stays on M6 and M7 from the port.
set middle_y [expr {$die_y1 / 2}]
set west_low [expr {$middle_y - $west_pin_span / 2}]
set west_high [expr {$middle_y + $west_pin_span / 2}]
set inputs_high [expr {$middle_y - 2.0}]
set outputs_low [expr {$middle_y + 2.0}]
set_io_pin_constraint -pin_names {event_valid event_data[*] rst_n} -region "left:$west_low-$inputs_high"
set_io_pin_constraint -pin_names {event_ready verdict_valid verdict_data[*]} -region "left:$outputs_low-$west_high"

# Register port on the north edge and test pins on the south edge, both above and below the west logic.
set west_part_x1 [expr {$field_x - $pin_edge_inset}]
set_io_pin_constraint -pin_names [get_ports reg_*] -region "top:$pin_edge_inset-$west_part_x1"
set_io_pin_constraint -pin_names [concat [get_ports scan_*] [get_ports test_mode]] -region "bottom:$pin_edge_inset-$west_part_x1"

# A faster grade copies the pins of the 805.66 MHz floorplan, so that both grades fit the same place in the chip.
if {[info exists pin_reference]} {
    flow::copy_pins $pin_reference
} else {
    place_pin -pin_name clk -layer M6 -location "0 $middle_y" -pin_size $clock_pin_size -force_to_die_boundary
    place_pins -hor_layers M4 -ver_layers M5
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# POWER GRID
source flow/power_grid.tcl

# SCAN SWAP
scan::swap $scan_masters
global_connect

# CHECKS
flow::check_macros $all_macros {R0 MY}
flow::check_supplies
flow::report_utilization $keepout_size
flow::report_cells floorplan

flow::save floorplan
