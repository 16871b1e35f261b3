namespace eval scan {}

# SCAN SWAP
# Each plain flop becomes its scan twin of the same drive and threshold, under its own name. The kit's scan flops
# have QN only, as the plain ones do, so the chains shift inverted. The reset synchronizers' flops have an
# asynchronous reset and no twin, and stay out of the chains.
proc scan::swap {pairs} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [$block findNet scan_en]
    if {$scan_en eq "NULL"} {
        flow::fail "scan: no scan_en net"
    }
    set twins [dict create {*}$pairs]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master_name -> kind flavour] || ![dict exists $twins $kind]} {
            continue
        }
        set twin [$db findMaster "[dict get $twins $kind]_ASAP7_75t_$flavour"]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        $inst rename "${name}_plain"
        set scan_inst [odb::dbInst_create $block $twin $name]
        odb::dbInst_destroy $inst
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped for their scan twins"
}

# DOMAINS
# The clock port that reaches a clock pin, through clock gates and buffers.
proc scan::clock_source {iterm} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# SCAN STITCH
# Flops that share a clock gate are shifted one after another, each group in a serpentine by location, and
# the groups follow each other by the place of their centre. A shift between flops of different gated clocks
# sees the skew of two subtrees and needs hold buffers, so such joins are kept to one per group. A
# synchronizer's first stage moves with its second stage, and is shifted directly into it, so that the chain
# never ends on a first stage and the first stage feeds nothing but the next flop.
proc scan::stitch {core_chains max_length} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    set units [dict create clk {} reg_clk {}]
    set first_stages [dict create]
    set scan_flops [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        dict set scan_flops [$inst getName] $inst
    }
    foreach {name inst} $scan_flops {
        if {[regexp {^(.*)stage1_q(.*)$} $name -> head tail]} {
            set second "${head}stage2_q${tail}"
            if {![dict exists $scan_flops $second]} {
                flow::fail "scan: $name has no second stage $second"
            }
            dict set first_stages $second $inst
        }
    }
    foreach {name inst} $scan_flops {
        if {[regexp {stage1_q} $name]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set domain [scan::clock_source $clock_pin]
        if {$domain ni {clk reg_clk}} {
            flow::fail "scan: $name is clocked from '$domain'"
        }
        set members [list $inst]
        if {[dict exists $first_stages $name]} {
            set first [dict get $first_stages $name]
            if {[scan::clock_source [$first findITerm CLK]] ne $domain} {
                flow::fail "scan: the stages of [$first getName] have different clocks"
            }
            set members [list $first $inst]
        }
        lassign [$inst getLocation] x y
        set group [[$clock_pin getNet] getName]
        dict lappend units $domain [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members $group]
    }

    set core_walk [scan::walk [dict get $units clk]]
    set reg_walk [scan::walk [dict get $units reg_clk]]
    set chains [concat [scan::cut $core_walk $core_chains] [scan::cut $reg_walk 1]]

    set index 0
    foreach chain $chains {
        set flops [concat {*}[lmap unit $chain {lindex $unit 2}]]
        if {[llength $flops] > $max_length} {
            flow::fail "scan: chain $index has [llength $flops] flops, over $max_length"
        }
        set joins 0
        for {set position 1} {$position < [llength $chain]} {incr position} {
            if {[lindex $chain $position 3] ne [lindex $chain [expr {$position - 1}] 3]} {
                incr joins
            }
        }
        scan::connect $index $flops
        puts "scan: chain $index on [expr {$index < $core_chains ? {clk} : {reg_clk}}], [llength $flops] flops, $joins joins between clock groups"
        incr index
    }
}

# Orders the units of one clock domain: group by gated clock, serpentine inside each group, groups in the
# order of a serpentine through their centres.
proc scan::walk {units} {
    if {[llength $units] == 0} {
        flow::fail "scan: a clock domain has no flops"
    }
    set groups [dict create]
    foreach unit $units {
        dict lappend groups [lindex $unit 3] $unit
    }
    set centres {}
    foreach {group members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach unit $members {
            set sum_x [expr {$sum_x + [lindex $unit 0]}]
            set sum_y [expr {$sum_y + [lindex $unit 1]}]
        }
        set count [llength $members]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group]
    }
    set walk {}
    foreach centre [scan::serpentine $centres 4.0] {
        lappend walk {*}[scan::serpentine [dict get $groups [lindex $centre 2]] 40.0]
    }
    return $walk
}

# Cuts items into about sqrt(total / spread) columns by x and walks them up and down.
proc scan::serpentine {items spread} {
    set total [llength $items]
    set columns [expr {max(1, int(round(sqrt($total / $spread))))}]
    set by_x [lsort -real -index 0 $items]
    set per_column [expr {int(ceil(double($total) / $columns))}]
    set walk {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {$column % 2} {
            lappend walk {*}[lsort -real -decreasing -index 1 $slice]
        } else {
            lappend walk {*}[lsort -real -index 1 $slice]
        }
    }
    return $walk
}

# Splits a walk into chains of equal length.
proc scan::cut {walk count} {
    set total [llength $walk]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend chains [lrange $walk $first $last]
    }
    return $chains
}

# scan_in[i] feeds the first SI, each QN the next SI, and the last QN drives scan_out[i] in place of its tie.
proc scan::connect {index flops} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        flow::fail "scan: no ports for chain $index"
    }
    set previous [$scan_in getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            flow::fail "scan: [$flop getName] has no QN net"
        }
    }

    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            flow::fail "scan: scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    $scan_out disconnect
    odb::dbNet_destroy $out_net
    $scan_out connect $previous
}
