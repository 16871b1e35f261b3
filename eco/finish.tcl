source flow/lib.tcl
source flow/settings.tcl
set ::clock_tree_built 1

# SESSION
# As the flow's own stages start, from the spliced DEF in place of a database.
set ::flow::stage patch
set ::flow::dir $::env(FLOW_DIR)
set ::flow::reports $::flow::dir/reports
set_thread_count $::env(FLOW_THREADS)
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
set ::flow::corners $::env(FLOW_CORNERS)
set read {}
foreach corner $::flow::corners {
    foreach lib $::env(KIT_[string toupper $corner]_LIBS) {
        if {$lib ni $read} {
            read_liberty $lib
            lappend read $lib
        }
    }
}
read_def $::flow::dir/[expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "patch_routed"}].def
set_dont_use $::flow::dont_use
set_dont_touch [get_cells -hierarchical *u_bypass]
flow::read_constraints
foreach corner $::flow::corners {
    define_scene $corner -mode $corner -liberty $::env(KIT_[string toupper $corner]_LIBS)
}
source $::env(KIT_SET_RC)

# ROUTED WIRES
file copy -force $::flow::reports/route_changed.drc.rpt $::flow::reports/patch.drc.rpt
flow::check_routed patch

# FILL
# The supply connection rules live in the database, not in the DEF, so they are given again for the fill. A
# metal fix keeps the base's fill.
if {![info exists ::env(ECO_KEEP_FILL)]} {
    filler_placement $fill_cells
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# FINAL DATABASE
flow::save eco
write_def $::flow::dir/final.def

# REPORTS
flow::extract patch
flow::report_timing patch
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {VIOLATED} $violators]} {
    puts $violators
    flow::fail "the ECO left slew or load violations"
}
flow::check_supplies
flow::report_cells patch
