source flow/lib.tcl
source flow/settings.tcl
set ::clock_tree_built 1
flow::start fix_paths eco
flow::layers
set ::flow::trunk_nets [flow::trunk_nets]
flow::hook after_clock_tree
source eco22/settings.tcl
read_spef $::flow::dir/patch.spef
flow::read_constraints

# NETS OF THE FIX
# Every net that a used spare drives and every net whose pins the fix changed, but the ties. The base nets that
# the fix taps carry base paths too, whose slack the fix may have moved.
set block [ord::get_db_block]
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set nets {}
foreach name [dict keys $fix_uses] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $nets} {
            lappend nets [[$iterm getNet] getName]
        }
    }
}
set channel [open $::flow::dir/changed_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ni $nets} {
        lappend nets $name
    }
}
close $channel
set nets [lmap name $nets {expr {[tie_net [$block findNet $name]] ? [continue] : $name}}]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {double([$wire getLength]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# WORST PATH THROUGH EACH NET
# Setup is timed with scan_en at 0, as the functional mode does. Hold keeps scan_en free, so that the shift
# paths through the spare flop count too.
set report [open $::flow::reports/fix_paths.csv w]
puts $report "net,wire_um,check,corner,slack_ps,startpoint,endpoint"
set short {}
foreach name $nets {
    set length [format %.1f [wire_length [$block findNet $name]]]
    foreach {check delay margin} [list setup max $eco_setup_margin hold min $eco_hold_margin] {
        flow::hold_scan_en [expr {$check eq "setup"}]
        foreach corner $::flow::corners {
            set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -scenes $corner \
                -group_path_count 1] 0]
            if {$path eq ""} {
                puts $report "$name,$length,$check,$corner,none,,"
                lappend short "$name has no $check path at $corner"
                continue
            }
            set slack [get_property $path slack]
            puts $report [format "%s,%s,%s,%s,%.1f,%s,%s" $name $length $check $corner $slack \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            if {$slack < $margin} {
                lappend short "$name $check [format %.1f $slack] ps at $corner"
            }
        }
    }
    flow::hold_scan_en 0
}
close $report
puts "fix_paths: [llength $nets] nets of the fix timed at [join $::flow::corners {, }]"
if {[llength $short]} {
    flow::fail "fix_paths: paths of the fix below the ECO margins: [join $short {; }]"
}
