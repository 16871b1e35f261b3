source flow/lib.tcl
source flow/settings.tcl
flow::start place global_place
flow::layers

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
flow::hook after_repair

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
flow::report_timing place
flow::report_utilization $keepout_size
flow::save place
