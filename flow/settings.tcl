# CELLS
# Flops without a scan twin and the larger clock gates stay out, as in synthesis.
set flow::dont_use {DFFHQx4_* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# OUTLINE
# Core of 52% starting utilization at an aspect of 1.2, counting standard cells after the scan swap, taps
# and macros over the core less the keep-out.
set core_width 259.2
set core_height 216.0
set target_utilization 52.0
set utilization_tolerance 2.0
set placed_utilization_max 62.0
set target_aspect 1.2
set aspect_tolerance 0.03
set core_margin 2.16
set site asap7sc7p5t

# MONITOR KEEP-OUT
set keepout_size 30.0
set keepout_clearance 25.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# MACROS
# Channels between macros, in um. The position pair shares one channel for both pin edges, each limit table
# has its own, and the price pair faces a shared channel in the north-east corner.
set macro_back_gap 4.0
set position_channel 16.0
set limit_channel 12.0
set price_channel 12.0
set price_gap 4.0
set macro_row_halo 2.0

# PINS
set west_pin_span 120.0
set pin_edge_inset 5.0
# M6 takes only the widths of its width table: the clk pin is 0.16 um wide.
set clock_pin_size {0.32 0.16}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set macro_m5_pitch 2.7
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_pitch 21.6
set mesh_offset 5.4
set stack_rows 6

# SCAN
set core_chains 15
set max_chain_length 1000
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7
set clock_layers M2-M7
set layer_adjustment 0.25
set slew_margin 10
set cap_margin 10
set setup_margin 20
set hold_margin 15
set case_ports {test_mode}     ;# held by case analysis in the layout mode

# CLOCK TREE
set clock_estimate_layer M5
# LVT buffers cut the insertion delay by about 50 ps, and with it the part of every hold check that the
# late and early derates split.
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 40
set trunk_layers M6-M7

# ROUTING
set route_setup_margin 10
# Hold on global routes reads within about 1 ps of the extracted wires, so the route keeps the margin of the ECO
# rather than that of the clock tree stage, which covers the routing of the tree itself.
set route_hold_margin 6
set route_iterations 64
set fill_cells {}
foreach flavour {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}

# ECO
set eco_setup_margin 5
# Sign-off picks the port budgets' reference register at each corner alone and the flow one for all corners,
# which moved port hold slacks by up to 1 ps on R12. One more ps keeps 5 ps at every sign-off corner.
set eco_hold_margin 6
set eco_slew_margin 5

# GRADE
# A faster grade changes some of the values above in a file of its own.
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    source $::env(FLOW_GRADE_SETTINGS)
}
