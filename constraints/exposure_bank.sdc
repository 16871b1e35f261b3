# MODE AND CORNER
# Sign-off names the mode and corner. The layout flow sets sdc_mode to layout, which times the func clocks with
# scan_en left free, so that shift paths get hold repair there too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {![info exists sdc_mode]} {
    set sdc_mode func
}
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sdc_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set sdc_role [dict get {SS slow WC slow TT typical TC typical FF fast BC fast} $::env(SIGNOFF_CORNER)]
} elseif {![info exists sdc_role]} {
    set sdc_role slow
}
if {$sdc_mode ni {func shift layout}} {
    error "exposure_bank.sdc: unknown mode $sdc_mode"
}
if {$sdc_role ni {slow typical fast}} {
    error "exposure_bank.sdc: unknown corner role $sdc_role"
}

# The core period is the grade's. The 876.56 MHz grade sets CORE_PERIOD_PS in its configuration and build.
set core_period 1241.2
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
set reg_period 10000.0
set crossing_bound $core_period
if {$sdc_mode eq "shift"} {
    set core_period 10000.0
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
    # Scan shift is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
    # The reset synchronizers are in use in functional operation.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift mode holds the shift enable on.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode bypasses the reset synchronizers so that the tester controls reset.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The layout mode leaves scan_en free, so that shift paths get hold repair, and keeps the bypass out.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DESIGN RULES
# Slow edges speed up aging, so transitions are held below the kit's own limits.
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# DERATES
# The late cell derate carries 6% for end-of-life aging on top of 5% variation at every corner but the fast one.
# The SRAMs have a typical view only and take a wider band.
if {$sdc_role eq "fast"} {
    set cell_late 1.05
    set sram_late 1.10
} else {
    set cell_late 1.11
    set sram_late 1.16
}
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay $sram_late [get_lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

set event_inputs [get_ports {event_valid event_data[*]}]
set core_outputs [get_ports {event_ready verdict_valid verdict_data[*]}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set test_inputs [get_ports {scan_en test_mode}]

if {$sdc_mode eq "shift"} {
    set event_in_max [expr {0.4 * $core_period}]
    set core_out_max [expr {0.4 * $core_period}]
    set reg_max [expr {0.4 * $reg_period}]
} else {
    set event_in_max 500
    set core_out_max 560
    set reg_max 5000
}
set core_test_max [expr {0.4 * $core_period}]
set reg_test_max [expr {0.4 * $reg_period}]

set_input_delay {*}$core_outside -max $event_in_max $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs
set_output_delay {*}$core_outside -max $core_out_max $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port requests are held by the handshake and reg_rdata leaves from a reg_clk register, so every reg_
# port is timed on reg_clk.
set_input_delay {*}$reg_outside -max $reg_max $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_max $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Outside shift mode the resets are asynchronous and have no input delay. They are bounded below.
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_outside -max $core_test_max [get_ports rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$reg_outside -max $reg_test_max [get_ports reg_rst_n]
    set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
}
set_input_delay {*}$core_outside -max $core_test_max $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_test_max $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max $reg_test_max [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max $reg_test_max [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

set_input_delay {*}$core_outside -max $core_test_max $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# CLOCK CROSSINGS
# Every path between clk and reg_clk ends in a two-flop synchronizer or in a register that a synchronized
# request or acknowledge qualifies, and the handshake holds the data for several cycles. Only the spread of
# arrivals matters, so each direction is bounded by one functional core period regardless of clock latency.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks reg_clk]
# Synchronized crossing from the register port, bounded as above.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# Outside shift mode each reset asserts asynchronously through its reset synchronizer, whose clear reaches the
# whole domain, and releases through two flops. The assertion is held for many cycles, so it is bounded by one
# core period from the port regardless of clock latency. With test_mode high the bypass makes the resets
# ordinary timed inputs.
if {$sdc_mode ne "shift"} {
    # Core reset assertion, bounded as above.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
    # Register port reset assertion, bounded as above.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports reg_rst_n]
}
if {$sdc_mode eq "func"} {
    # The core reset asserts asynchronously and has no hold requirement.
    set_false_path -hold -from [get_ports rst_n]
    # The register port reset asserts asynchronously and has no hold requirement.
    set_false_path -hold -from [get_ports reg_rst_n]
} elseif {$sdc_mode eq "layout"} {
    # Shift mode checks removal at the synchronizers' own reset pins against a reset that changes with the
    # clock. The layout mode gives the resets that early arrival alone, so that those pins get hold repair
    # while the late side keeps the bound above.
    set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
}
