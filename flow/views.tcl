source flow/lib.tcl
source flow/settings.tcl
set ::clock_tree_built 1
flow::start views eco
set corner $::flow::corners
set views $::env(VIEWS_DIR)
set top $::env(FLOW_TOP)

# PARASITICS
extract_parasitics -ext_model_file $::env(KIT_RC_RULES)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# TIMING MODEL
# One corner a session, because with several loaded the fast model would take the slow clock-to-output.
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef $views/$top.lef
}
