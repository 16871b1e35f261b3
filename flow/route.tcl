source flow/lib.tcl
source flow/settings.tcl
set ::clock_tree_built 1
flow::start route cts
flow::layers
set ::flow::trunk_nets [flow::trunk_nets]
flow::hook after_clock_tree

# GLOBAL ROUTE
global_route -congestion_report_file $::flow::reports/route.congestion.rpt
flow::report_overflow route

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
flow::repair_design $slew_margin $cap_margin
flow::repair_setup $route_setup_margin
flow::repair_hold $route_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::flow::reports/route.drc.rpt -droute_end_iter $route_iterations
flow::check_routed route

# REPORTS
flow::save route
flow::extract route
flow::report_timing route
flow::check_supplies
flow::report_cells route
