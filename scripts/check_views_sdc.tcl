foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

# The mode and corner role are chosen by these two variables, as the integration notes describe.
set sdc_mode $::env(SDC_MODE)
set sdc_role $::env(SDC_ROLE)
puts "READING $::env(SDC_FILE)"
source $::env(SDC_FILE)
puts "READ"

write_sdc -no_timestamp $::env(SDC_OUT)
puts "WRITTEN $::env(SDC_OUT)"
