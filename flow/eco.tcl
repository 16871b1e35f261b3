source flow/lib.tcl
source flow/settings.tcl
set ::clock_tree_built 1
flow::start eco route
flow::layers
set ::flow::trunk_nets [flow::trunk_nets]
flow::hook after_clock_tree

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
flow::report_timing eco_before

# REPAIR
# Fill comes out first, so that new and resized cells find room, and goes back in after the incremental route.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::flow::reports/eco.drc.rpt -droute_end_iter $route_iterations
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORTS
extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
flow::report_timing eco
flow::check_supplies
flow::save eco
write_def $::flow::dir/final.def
