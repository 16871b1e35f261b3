foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

# With parasitics the block is timed as routed, with its clocks propagated.
set routed [expr {[info exists ::env(SDC_SPEF)] && $::env(SDC_SPEF) ne ""}]
if {$routed} {
    read_spef $::env(SDC_SPEF)
    set ::clock_tree_built 1
}

# The block's own constraints take the mode and corner role from these two variables. A standalone file
# holds one of each and ignores them.
set sdc_mode $::env(SDC_MODE)
set sdc_role $::env(SDC_ROLE)
puts "READING $::env(SDC_FILE)"
source $::env(SDC_FILE)
puts "READ"

write_sdc -no_timestamp $::env(SDC_OUT)
puts "WRITTEN $::env(SDC_OUT)"

# SLACK
proc slack_text {value} {
    if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
        return none
    }
    return [format %.3f $value]
}

if {$routed} {
    set channel [open $::env(SDC_SLACK) w]
    puts $channel "worst\tsetup\t[slack_text [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $channel "worst\thold\t[slack_text [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        puts $channel "port\t$name\t[slack_text [get_property $port slack_max]]\t[slack_text [get_property $port slack_min]]"
    }
    close $channel
    puts "TIMED $::env(SDC_SLACK)"
}
