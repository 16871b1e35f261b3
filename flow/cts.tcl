source flow/lib.tcl
source flow/settings.tcl
flow::start cts place
flow::layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK WIRES
set_wire_rc -clock -layer $clock_estimate_layer

# TREES
# One balanced tree a clock, gated branches included. The root buffer lands beside the clk pin on the west edge.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -apply_ndr half

# TRUNK
# Nets from the root through the branch buffers, which drive only clock buffers, form the trunk. They get a
# rule of double spacing and are held to M6 and M7. Their width stays single, because M6 and M7 allow only
# the widths of their width tables.
create_ndr -name clock_trunk -spacing *2
set ::flow::trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getName] ne "clk"} {
        continue
    }
    set buffers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        } else {
            incr others
        }
    }
    if {$buffers && !$others} {
        lappend ::flow::trunk_nets [$net getName]
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
puts "cts: [llength $::flow::trunk_nets] trunk nets"
flow::hook after_clock_tree

set root_driver [lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {$iterm getInst}] 0]
lassign [$root_driver getLocation] root_x root_y
puts [format "cts: root buffer %s at (%.1f, %.1f) um" [$root_driver getName] [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# TIMING AGAINST THE TREE
# Port budgets count from the mean clock arrival, which the constraints find once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
flow::read_constraints

# The tree builder moves clock gates to their registers, which can leave long, weakly driven enable nets.
flow::repair_design $slew_margin $cap_margin
flow::repair_setup $setup_margin
flow::repair_hold $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
flow::report_timing cts
flow::check_supplies
flow::report_utilization $keepout_size
flow::report_cells cts
flow::save cts
