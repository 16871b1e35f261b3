set session $::env(TIMING_SESSION)
set top $::env(TIMING_TOP)
set work $::env(TIMING_WORK)

proc read_rows {path} {
    set channel [open $path]
    set rows [lmap line [split [read -nonewline $channel] "\n"] { split $line "\t" }]
    close $channel
    return $rows
}

proc fail {text} {
    puts "PARENT TIMING ERROR: $text"
    exit 1
}

# DESIGN
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $top

# BUDGETS
# port, direction, then [min max] as ps or as a percentage of the port's clock period
set budgets {}
foreach row [read_rows $::env(TIMING_BUDGETS)] {
    lassign $row port direction low high unit
    dict set budgets $port [list $direction $low $high $unit]
}

# CONSTRAINTS OF THE ROUTED BLOCK
# The hand-off constraints are read before the clocks are propagated, so that every port delay counts from the
# ideal clock edge and can be set again below, from the mean clock arrival that both sessions share.
if {$session eq "block"} {
    read_spef $::env(TIMING_SPEF)
    set sdc_mode func
    set sdc_role $::env(TIMING_ROLE)
    source $::env(TIMING_SDC)
    write_sdc -no_timestamp $work/block_constraints.sdc

    set clock_of {}
    set held {}
    set uncertainty {}
    set derates {}
    set channel [open $work/block_constraints.sdc]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_(input|output)_delay } $line]} {
            if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> kind clock port]} {
                fail "cannot read the written constraint: $line"
            }
            if {[dict exists $clock_of $port] && [dict get $clock_of $port] ne $clock} {
                fail "$port has delays on both [dict get $clock_of $port] and $clock"
            }
            dict set clock_of $port $clock
        } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> value port]} {
            dict set held $port $value
        } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
            dict set uncertainty $clock $side $value
        } elseif {[regexp {^set_timing_derate( -cell_delay)? -(early|late) (\S+)$} $line -> cells side value]} {
            dict set derates $side $value
        }
    }
    close $channel
    foreach port [dict keys $held] {
        dict unset clock_of $port
    }
    if {![dict exists $derates late] || ![dict exists $derates early]} {
        fail "the constraints set no design-wide late and early cell derate"
    }

    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    set clocks {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
        if {![dict exists $uncertainty $name setup] || ![dict exists $uncertainty $name hold]} {
            fail "clock $name has no setup and hold uncertainty"
        }
        dict set clocks $name [list [get_property $clock period] [mean_clock_arrival $name] $sources \
            [dict get $uncertainty $name setup] [dict get $uncertainty $name hold]]
    }
} else {
    # CONSTRAINTS OF THE PARENT
    set clocks {}
    set clock_of {}
    set held {}
    set derates {}
    foreach row [read_rows $::env(TIMING_BLOCK)] {
        switch [lindex $row 0] {
            clock { dict set clocks [lindex $row 1] [lrange $row 2 6] }
            port { dict set clock_of [lindex $row 1] [lindex $row 3] }
            held { dict set held [lindex $row 1] [lindex $row 2] }
            derate { dict set derates [lindex $row 1] [lindex $row 2] }
        }
    }
    dict for {name clock} $clocks {
        lassign $clock period mean sources setup hold
        create_clock -name $name -period $period [get_ports $sources]
        set_clock_uncertainty -setup $setup [get_clocks $name]
        set_clock_uncertainty -hold $hold [get_clocks $name]
    }
    set_propagated_clock [all_clocks]
    dict for {port value} $held {
        set_case_analysis $value [get_ports $port]
    }

    set driver $::env(TIMING_DRIVER)
    set driver_pin {}
    foreach pin [get_lib_pins */$driver/*] {
        if {[get_property $pin direction] eq "output"} {
            lappend driver_pin [get_name $pin]
        }
    }
    if {[llength $driver_pin] != 1} {
        fail "driver $driver has no single output pin"
    }
    set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
    set_load $::env(TIMING_LOAD) [all_outputs]

    # The model's delay arcs carry no derate, while its setup and hold arcs hold the block's own. The parent
    # derates cell delays as the block's constraints do, and leaves the checks alone.
    set_timing_derate -cell_delay -late [dict get $derates late]
    set_timing_derate -cell_delay -early [dict get $derates early]
}

# PORT DELAYS
# Budgets count from the mean clock arrival at the block's registers: an input may arrive that much after it and
# an output is due that much before the next one.
dict for {port clock} $clock_of {
    if {![dict exists $budgets $port]} {
        fail "$port has a delay in the constraints and no budget"
    }
    lassign [dict get $budgets $port] direction low high unit
    lassign [dict get $clocks $clock] period mean
    if {$unit eq "pct"} {
        set low [expr {$low * $period / 100.0}]
        set high [expr {$high * $period / 100.0}]
    }
    if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$mean + $high}] [get_ports $port]
        set_input_delay -clock $clock -min [expr {$mean + $low}] [get_ports $port]
    } else {
        set_output_delay -clock $clock -max [expr {$high - $mean}] [get_ports $port]
        set_output_delay -clock $clock -min [expr {$low - $mean}] [get_ports $port]
    }
}

# SLACK AND ARRIVAL AT EACH PORT
proc worst {value} {
    if {$value eq "" || abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

set arrivals {}
foreach side {max min} {
    foreach path [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set port [get_full_name [get_property $path endpoint]]
        set points [get_property $path points]
        dict set arrivals $port $side [list [get_property $path slack] [get_property [lindex $points end] arrival]]
    }
}

set channel [open $::env(TIMING_OUT) w]
dict for {name clock} $clocks {
    puts $channel [join [concat clock $name $clock] "\t"]
}
dict for {port value} $held {
    puts $channel [join [list held $port $value] "\t"]
}
dict for {side value} $derates {
    puts $channel [join [list derate $side $value] "\t"]
}
dict for {port clock} $clock_of {
    set direction [lindex [dict get $budgets $port] 0]
    if {$direction eq "input"} {
        set object [get_ports $port]
        set row [list [worst [get_property $object slack_max]] [worst [get_property $object slack_min]] none none]
    } else {
        set row [list none none none none]
        foreach side {max min} column {0 1} {
            if {[dict exists $arrivals $port $side]} {
                lassign [dict get $arrivals $port $side] slack arrival
                lset row $column [worst $slack]
                lset row [expr {$column + 2}] [worst $arrival]
            }
        }
    }
    puts $channel [join [concat port $port $direction $clock $row] "\t"]
}
close $channel
puts "parent timing: $session session written to $::env(TIMING_OUT)"
