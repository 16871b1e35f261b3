source flow/lib.tcl
source flow/settings.tcl
flow::start place global_place
flow::layers

# REPAIR
estimate_parasitics -placement
flow::repair_design $slew_margin $cap_margin
flow::repair_placement $setup_margin
flow::hook after_repair

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow::report_timing place
flow::report_utilization $keepout_size
flow::report_cells place
flow::save place
