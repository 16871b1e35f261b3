source flow/lib.tcl
source flow/settings.tcl
set ::clock_tree_built 1
flow::start route cts
flow::layers
set ::flow::trunk_nets [flow::trunk_nets]
flow::hook after_clock_tree

# GLOBAL ROUTE
global_route -congestion_report_file $::flow::reports/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $::flow::reports/route.drc.rpt -droute_end_iter $route_iterations
check_antennas

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
flow::report_timing route
flow::check_supplies
flow::save route
write_def $::flow::dir/final.def
