# The netlist is written from the final DEF without the cells that have no signal pin (taps, fill and decap),
# which makes it the very file that sign-off simulates and compares, byte for byte.
foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
read_def $::env(VIEWS_DEF)

set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
puts "views: netlist without [llength $physical] physical masters written to $::env(VIEWS_NETLIST)"
