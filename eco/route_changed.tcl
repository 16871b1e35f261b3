source flow/lib.tcl
source flow/settings.tcl
set ::flow::dir $::env(FLOW_DIR)
set ::flow::reports $::flow::dir/reports
set ::flow::stage route_changed
set_thread_count $::env(FLOW_THREADS)
foreach lef [concat $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::flow::dir/[expr {[info exists ::env(ECO_PLACED)] ? $::env(ECO_PLACED) : "patch_placed"}].def
foreach settings [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "eco/settings.tcl"}] {
    source $settings
}
flow::layers

set block [ord::get_db_block]
set channel [open $::flow::dir/changed_nets.txt]
array set changed {}
foreach name [split [string trim [read $channel]] "\n"] {
    set changed($name) 1
}
close $channel

# HELD WIRES
# The router also moves wires of nets that the patch does not touch, and the clock trunks with them. Every
# routed net outside the patch becomes a special net with its shapes as special wires, which the router keeps.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[info exists changed([$net getName])] || $wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route_changed: $held nets held, [array size changed] changed nets to route"

# PIN ACCESS
# Where held wires shut in a pin of the patch, the signal nets whose shapes on the lower layers lie over
# that pin are routed again too, and the router tries again. Clock nets stay held.
proc release_over {iterm} {
    upvar block block pin_layers pin_layers pin_clearance pin_clearance
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $pin_clearance}]
    set y0 [expr {[$box yMin] - $pin_clearance}]
    set x1 [expr {[$box xMax] + $pin_clearance}]
    set y1 [expr {[$box yMax] + $pin_clearance}]
    set released {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach special [$net getSWires] {
            foreach sbox [$special getWires] {
                if {[$sbox isVia]} {
                    set layer [[[$sbox getTechVia] getBottomLayer] getName]
                } else {
                    set layer [[$sbox getTechLayer] getName]
                }
                if {$layer in $pin_layers && [$sbox xMin] < $x1 && $x0 < [$sbox xMax] && [$sbox yMin] < $y1 && $y0 < [$sbox yMax]} {
                    lappend released $net
                    break
                }
            }
            if {[lindex $released end] eq $net} {
                break
            }
        }
    }
    foreach net $released {
        odb::dbNet_destroySWires $net
        $net clearSpecial
    }
    return [lmap net $released {$net getName}]
}

set released {}
set attempt 0
set resume 0
while 1 {
    incr attempt
    if {!$resume} {
        global_route -congestion_report_file $::flow::reports/route_changed.congestion.rpt
    }
    set resume 0
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $::flow::reports/route_changed.drc.rpt -droute_end_iter $route_iterations} message]
    set text [utl::teeStringEnd]
    if {$attempt >= $access_attempts} {
        flow::fail "route_changed: no clean route after $attempt attempts"
    }
    if {$status} {
        if {![regexp {No access point for (\S+)/(\S+) } $text -> inst_name pin]} {
            flow::fail "route_changed: $message"
        }
        set names [release_over [[$block findInst $inst_name] findITerm $pin]]
        if {[llength $names] == 0} {
            flow::fail "route_changed: no held signal net lies over $inst_name/$pin"
        }
        puts "route_changed: $inst_name/$pin shut in, routing again with [join $names { }]"
        lappend released {*}$names
        continue
    }

    # A violation against a held wire can't be mended while it is held: that net is routed again too.
    set channel [open $::flow::reports/route_changed.drc.rpt]
    set report [read $channel]
    close $channel
    set names {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK} && $name ni $names} {
            lappend names $name
        }
    }
    if {[regexp -all {violation type:} $report] == 0} {
        break
    }
    # Violations between the routed nets alone are left to a further call, which goes on from their wires.
    if {[llength $names] == 0} {
        puts "route_changed: violations left between nets that are routed again, routing on from their wires"
        set resume 1
        continue
    }
    foreach name $names {
        set net [$block findNet $name]
        odb::dbNet_destroySWires $net
        $net clearSpecial
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route_changed: violations against held wires, routing again with [join $names { }]"
    lappend released {*}$names
}
set channel [open $::flow::dir/released_nets.txt w]
foreach name $released {
    puts $channel $name
}
close $channel
puts "route_changed: [array size changed] changed nets and [llength $released] over their pins routed in $attempt attempts"
write_def $::flow::dir/route_changed.def
