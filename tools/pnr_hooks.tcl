namespace eval hooks {}

# The clock trunk keeps to M6 and M7 in global and detailed routing.
proc hooks::after_clock_tree {} {
    foreach net $::flow::trunk_nets {
        set_net_routing -layers $::trunk_layers [get_nets $net]
    }
}
