set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The macros' views come last, because the first library sets the units (ps and fF).
read_liberty {*}$::env(KIT_SLOW_LIBS)
read_lef -tech $::env(KIT_TECH_LEF)
read_lef {*}$::env(KIT_CELL_LEFS) {*}$::env(KIT_MACRO_LEFS)

# Every flop must have a scan twin for the swap after the floorplan. DFFHQx4 and the falling-edge flops have
# none here, scan flops are put in by layout, and the design has no latch.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Registers keep their names, polarity and count, so that sign-off and the equivalence check pair them with
# the RTL and constant or equal registers are not merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
set sdc_mode layout
set sdc_role slow
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical {*u_icg *u_bypass}]

# BUILD
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt
report_results
report_cell_usage -flat
report_estimate -path_count 4
