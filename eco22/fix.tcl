source flow/lib.tcl
source flow/settings.tcl
set ::clock_tree_built 1
flow::start fix start
flow::layers
set ::flow::trunk_nets [flow::trunk_nets]
flow::hook after_clock_tree
source eco22/settings.tcl

set block [ord::get_db_block]

# TIMING OF THE BASE
flow::extract fix_before
flow::report_timing fix_before

# SPARES OF THE PLAN
# Every spare of the plan is one of the map's, in the plan's cluster, with each input still on a tie.
set channel [open $::flow::dir/spares.csv]
array set spare_cluster {}
foreach line [lrange [split [string trim [read $channel]] "\n"] 2 end] {
    lassign [split $line ,] name master x y orient cluster
    set spare_cluster($name) $cluster
}
close $channel

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set used [dict keys $fix_uses]
foreach {name use} $fix_uses {
    if {[string first , $use] >= 0} {
        flow::fail "fix: the use of $name holds a comma, which the spare map can't carry"
    }
}
foreach name $used {
    if {![info exists spare_cluster($name)] || $spare_cluster($name) ni $fix_clusters} {
        flow::fail "fix: $name is not a spare of the clusters $fix_clusters"
    }
    set inst [$block findInst $name]
    set flop [string match SDF* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $net eq "NULL" || ($flop && $pin ne "D")} {
            continue
        }
        if {![tied $net]} {
            flow::fail "fix: $name/$pin is on [$net getName], not on a tie"
        }
    }
}

# NETS
# The output of a spare gets a net of its own, named after the spare and pin.
set changed [dict create]
proc fix_net {name} {
    upvar block block
    if {[regexp {^(.+)/(\w+)$} $name -> inst_name pin]} {
        set net_name [string tolower "${inst_name}_$pin"]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            set iterm [[$block findInst $inst_name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                flow::fail "fix: $name already drives [[$iterm getNet] getName]"
            }
            $iterm connect $net
        }
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow::fail "fix: no net $name in the base"
    }
    return $net
}

proc move_pin {inst_name pin net} {
    upvar block block changed changed
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed [$net getName] $net
}

# CONNECTIONS
# Spares and tie nets are dont_touch in the base, which also bars a change of their connections.
foreach name $used {
    [$block findInst $name] setDoNotTouch 0
}
foreach net [$block getNets] {
    if {[regexp {^spare_(c\d+)_} [$net getName] -> cluster] && $cluster in $fix_clusters} {
        $net setDoNotTouch 0
    }
}
foreach {inst_name pins} $fix_gates {
    foreach {pin net_name} $pins {
        move_pin $inst_name $pin [fix_net $net_name]
    }
}
foreach {inst_name pin old_name net_name} $fix_rewired {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_name} {
        flow::fail "fix: $inst_name/$pin is not on $old_name"
    }
    move_pin $inst_name $pin [fix_net $net_name]
}
foreach name $used {
    if {![string match SDF* [[[$block findInst $name] getMaster] getName]]} {
        [$block findInst $name] setDoNotTouch 1
    }
}
foreach {name net} $changed {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        flow::fail "fix: $name lost every pin"
    }
}
puts "fix: [llength $used] spares used, [expr {[llength $fix_rewired] / 4}] base pins rewired, [dict size $changed] nets changed"

# CHANGED NETS
# Their wires go, and they are routed again in a session of their own with every other wire held.
foreach {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
flow::save fix_placed
set channel [open $::flow::dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
set channel [open $::flow::dir/used_spares.txt w]
puts $channel [join [lsort $used] "\n"]
close $channel

# SPARE MAP
# The base's map with the use of each spare.
set channel [open $::flow::dir/spares.csv]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set map [open $::flow::dir/final.spares.csv w]
puts $map "# Spare cells of the release 2.2 layout and their use, written by eco22/fix.tcl."
puts $map "[lindex $lines 1],use"
foreach line [lrange $lines 2 end] {
    set name [lindex [split $line ,] 0]
    puts $map "$line,[expr {[dict exists $fix_uses $name] ? [dict get $fix_uses $name] : {free}}]"
}
close $map
