proc fail {message} {
    puts "TRUNK SHARE FAIL: $message"
    exit 1
}

foreach name {TRUNK_DEF TRUNK_LEFS TRUNK_CLOCKS TRUNK_LAYERS TRUNK_TARGET} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach lef $::env(TRUNK_LEFS) {
    read_lef $lef
}
if {![file exists $::env(TRUNK_DEF)]} {
    fail "no DEF $::env(TRUNK_DEF)"
}
read_def $::env(TRUNK_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A load is a clock buffer when its cell is a buffer whose output drives a clock net.
proc buffer_output {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            return [$other getNet]
        }
    }
    return ""
}

# TRUNK NETS
# From the port, a net belongs to the trunk while every one of its loads is a clock buffer. The first net
# with another load (a register, a clock gate or a macro) is a leaf net and ends the walk there.
proc trunk_nets {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set trunk {}
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set outputs {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set output [buffer_output $iterm]
            if {$output eq ""} {
                set leaf 1
                break
            }
            lappend outputs $output
        }
        if {$leaf || [llength $outputs] == 0} {
            continue
        }
        lappend trunk $net
        lappend queue {*}$outputs
    }
    return $trunk
}

# WIRE LENGTH BY LAYER
# Segments are summed along each path of the routed wire; vias change the layer and add no length.
proc add_wire {net lengths_name} {
    upvar $lengths_name lengths
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "trunk net [$net getName] is not routed"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous {}
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                dict incr lengths $layer $step
            }
            set previous $point
        }
    }
}

# SHARES
set target $::env(TRUNK_TARGET)
set passed 1
foreach port $::env(TRUNK_CLOCKS) {
    set nets [trunk_nets $port]
    if {[llength $nets] == 0} {
        fail "clock $port has no trunk: its port net drives no buffer"
    }
    set lengths [dict create]
    foreach net $nets {
        add_wire $net lengths
    }
    set total 0
    set on_trunk_layers 0
    dict for {layer length} $lengths {
        incr total $length
        if {$layer in $::env(TRUNK_LAYERS)} {
            incr on_trunk_layers $length
        }
    }
    if {$total == 0} {
        fail "the trunk of $port has no wire"
    }
    set share [expr {100.0 * $on_trunk_layers / $total}]
    set by_layer [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [expr {double([dict get $lengths $layer]) / $dbu}]}]
    puts [format "trunk %s: %d nets, %.1f um, of which %.1f um on %s (%.1f%%, target %s%%); by layer: %s" \
        $port [llength $nets] [expr {double($total) / $dbu}] [expr {double($on_trunk_layers) / $dbu}] \
        [join $::env(TRUNK_LAYERS) " and "] $share $target [join $by_layer ", "]]
    if {$share < $target} {
        set passed 0
    }
}
if {!$passed} {
    fail "a clock trunk has less than $target% of its wire on [join $::env(TRUNK_LAYERS) { and }]"
}
puts "TRUNK SHARE PASS"
