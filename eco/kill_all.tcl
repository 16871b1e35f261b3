source flow/lib.tcl
source flow/settings.tcl
source flow/scan.tcl
source eco/settings.tcl
set ::clock_tree_built 1
flow::start patch start
flow::layers
set ::flow::trunk_nets [flow::trunk_nets]
flow::hook after_clock_tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TIMING BEFORE THE PATCH
flow::extract patch_before
flow::report_timing patch_before

# ANCHORS
# Each signal that the patch reads is taken from a pin of the 1.0 database whose cell the synthesized
# netlists of 1.0 and 1.1 name alike. Every register keeps its value on D and its complement on QN.
proc pin_net {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        flow::fail "patch: no cell $inst_name in the start database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        flow::fail "patch: $inst_name/$pin is unconnected"
    }
    return $net
}

proc flop {register} {
    return "${register}\$_DFF_P_"
}

set anchors [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    dict set anchors addr_n$bit [pin_net [flop "u_reg_port.core_addr_q\[$bit\]"] QN]
}
dict set anchors write_n [pin_net [flop u_reg_port.core_write_q] QN]
dict set anchors request_n [pin_net [flop u_reg_port.core_request_q] QN]
dict set anchors ready_n [pin_net "u_table_access.tables_ready\$_DFFE_PP_" QN]
dict set anchors limit_commit_n [pin_net [flop u_reg_map.limit_commit_q] QN]
dict set anchors symbol_commit_n [pin_net [flop u_reg_map.symbol_commit_q] QN]
dict set anchors repair_n [pin_net [flop u_reg_map.repair_q] QN]
dict set anchors repair_enter [pin_net [flop "u_table_access.slot_index\[$slot_is_repair_bit\]"] D]
dict set anchors wdata_bit0 [pin_net [flop "u_reg_map.g_kill\[15\].kill_q\[0\]"] D]
dict set anchors kill_clock [pin_net "u_reg_map.g_kill\[15\].u_gate.u_icg" CLK]
dict set anchors gate_scan_en [pin_net "u_reg_map.g_kill\[15\].u_gate.u_icg" SE]
dict set anchors flop_scan_en [pin_net [flop "u_reg_map.g_kill\[15\].kill_q\[0\]"] SE]
dict set anchors killed_old [pin_net [flop "u_table_access.slot_index\[$slot_killed_bit\]"] D]
dict set anchors rdata_old [pin_net [flop "u_reg_port.rdata_hold_q\[0\]"] D]

# The core reset is the output of the gate that joins the test bypass to the synchronizer. The patch reads it
# from the net of its buffer tree nearest to the kill words' clock gates.
set bypass [$block findInst u_reset_sync.u_bypass]
set reset_loads {}
foreach iterm [[[$bypass findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend reset_loads $iterm
    }
}
if {[llength $reset_loads] != 1 || ![string match OR2* [[[[lindex $reset_loads 0] getInst] getMaster] getName]]} {
    flow::fail "patch: the core reset bypass does not feed one OR gate"
}
set peer [$block findInst "u_reg_map.g_kill\[15\].u_gate.u_icg"]
lassign [$peer getLocation] peer_x peer_y
set frontier [list [[[[lindex $reset_loads 0] getInst] findITerm Y] getNet]]
set reset_net ""
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $peer_x) + abs($y - $peer_y)}]
            if {$reset_net eq "" || $distance < $reset_distance} {
                set reset_net $net
                set reset_distance $distance
            }
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend frontier [[$inst findITerm Y] getNet]
        }
    }
}
dict set anchors reset $reset_net
puts "patch: core reset taken from [$reset_net getName]"

# START OF THE CHANGE
# The cells of 1.0 are listed before anything changes, and global routing follows every net edited from here on.
remove_fillers
array set start_cell {}
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) 1
}
global_route -start_incremental

# PATCH
# name, cell, output net, input pins and their nets. A net that is no anchor is one of the patch.
set patch {
    eco_kill_all_addr_high  AND5x1_ASAP7_75t_R  addr_high  {A addr_n15 B addr_n14 C addr_n13 D addr_n12 E addr_n11}
    eco_kill_all_addr_mid   AND5x1_ASAP7_75t_R  addr_mid   {A addr_n10 B addr_n8 C addr_n7 D addr_n6 E addr_n5}
    eco_kill_all_addr_low   AND4x1_ASAP7_75t_R  addr_low   {A addr_n3 B addr_n2 C addr_n1 D addr_n0}
    eco_kill_all_addr_ones  NOR2xp33_ASAP7_75t_R addr_ones {A addr_n9 B addr_n4}
    eco_kill_all_select     AND4x1_ASAP7_75t_R  select     {A addr_high B addr_mid C addr_low D addr_ones}
    eco_kill_all_request    NOR3xp33_ASAP7_75t_R request   {A request_n B ready_n C write_n}
    eco_kill_all_idle       AND3x1_ASAP7_75t_R  idle       {A limit_commit_n B symbol_commit_n C repair_n}
    eco_kill_all_write_n    NAND3x1_ASAP7_75t_R write_sel_n {A request B idle C select}
    eco_kill_all_enable     NAND2xp33_ASAP7_75t_R enable   {A write_sel_n B reset}
    u_reg_map.u_kill_all_gate.u_icg ICGx1_ASAP7_75t_R kill_all_clock {CLK kill_clock ENA enable SE gate_scan_en}
    u_reg_map.kill_all_q$_DFF_P_ SDFHx1_ASAP7_75t_R kill_all_n {CLK kill_all_clock D wdata_bit0 SE flop_scan_en}
    eco_kill_all_killed_term NOR2xp33_ASAP7_75t_R killed_term {A kill_all_n B repair_enter}
    eco_kill_all_killed     OR2x2_ASAP7_75t_R   killed     {A killed_old B killed_term}
    eco_kill_all_value      INVx1_ASAP7_75t_R   kill_all   {A kill_all_n}
    eco_kill_all_read_term  AND3x1_ASAP7_75t_R  read_term  {A write_n B select C kill_all}
    eco_kill_all_read       OR2x2_ASAP7_75t_R   read_bit0  {A rdata_old B read_term}
}
# The changed registers take the patch's output in place of their 1.0 input.
set rewired [list \
    [flop "u_table_access.slot_index\[$slot_killed_bit\]"] D killed \
    [flop "u_reg_port.rdata_hold_q\[0\]"] D read_bit0]

set nets [dict create]
proc patch_net {name} {
    upvar anchors anchors nets nets block block
    if {[dict exists $anchors $name]} {
        return [dict get $anchors $name]
    }
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block "eco_kill_all_net_$name"]
    }
    return [dict get $nets $name]
}

set new_cells {}
foreach {name master output inputs} $patch {
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
        flow::fail "patch: no cell $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        flow::fail "patch: $name is already in the start database"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    set output_pin [expr {[string match SDF* $master] ? "QN" : ([string match ICG* $master] ? "GCLK" : "Y")}]
    [$inst findITerm $output_pin] connect [patch_net $output]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $inst
}
foreach {name pin net} $rewired {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $net]
}
puts "patch: [llength $new_cells] cells added, [expr {[llength $rewired] / 3}] register inputs rewired"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, in the order of the table, so that a cell
# that reads another new cell follows it. A cell that drives a rewired register starts at that register, so
# that the 1.0 net it takes over keeps about its 1.0 length. Every other cell is locked while the new ones
# are legalized.
proc rewired_loads {inst} {
    upvar start_cell start_cell
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal] && [info exists start_cell([[$other getInst] getName])]} {
                lappend loads [$other getInst]
            }
        }
    }
    return $loads
}

foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [rewired_loads $inst] {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    foreach iterm [expr {$count ? {} : [$inst getITerms]}] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set others [$net getITerms]
        if {[$iterm isInputSignal] || [llength $others] > $patch_pull_fanout} {
            set others [lmap other $others {expr {[$other isOutputSignal] ? $other : [continue]}}]
        }
        foreach other $others {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other_inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        flow::fail "patch: [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# Legalization moves only cells that are not locked: the patch's now, and later the repair's.
proc legalize {} {
    upvar start_cell start_cell displacement displacement
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[info exists start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $displacement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
set displacement $patch_displacement
legalize
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "patch: %s at (%.2f, %.2f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# SCAN
# The new flop joins the nearest flop of a core clock chain, ahead of it in the shift order. A synchronizer's
# second stage is passed over, since its first stage must shift directly into it.
proc shifts_from_first_stage {inst} {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {stage1_q} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set new_flop [$block findInst [flop u_reg_map.kill_all_q]]
lassign [$new_flop getLocation] flop_x flop_y
set nearest ""
set nearest_distance 0
foreach inst [$block getInsts] {
    if {$inst eq $new_flop || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest ne "" && $distance >= $nearest_distance} {
        continue
    }
    if {[scan::clock_source [$inst findITerm CLK]] ne "clk" || [shifts_from_first_stage $inst]} {
        continue
    }
    set nearest $inst
    set nearest_distance $distance
}
set shift_in [[$nearest findITerm SI] getNet]
[$new_flop findITerm SI] connect $shift_in
[$nearest findITerm SI] disconnect
[$nearest findITerm SI] connect [patch_net kill_all_n]
puts "scan: [$new_flop getName] shifts into [$nearest getName], [format %.1f [expr {double($nearest_distance) / $dbu}]] um away, from [$shift_in getName]"

# REPAIR
# The cells of 1.0 keep their size and place. Only the nets of the patch may be buffered, because repair would
# otherwise also mend 1.0 nets that sit near a limit on the placement's estimates. Routing round held wires
# lengthens the patch's nets, so they are repaired to a wider slew margin than the flow's.
set patch_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set patch_nets [[$iterm getNet] getName] 1
        }
    }
}
dict set patch_nets [$shift_in getName] 1
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])]} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
flow::repair_design $patch_slew_margin $cap_margin
flow::repair_setup $eco_setup_margin
flow::repair_hold $eco_hold_margin
legalize
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])]} {
        $inst setDoNotTouch 0
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# CHANGED NETS
# Every net with a pin of a new cell, or one that lost a pin, is routed again.
set changed [dict create]
foreach inst [$block getInsts] {
    if {[info exists start_cell([$inst getName])]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [list [dict get $anchors killed_old] [dict get $anchors rdata_old] $shift_in] {
    dict set changed [$net getName] $net
}
foreach {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "patch: [dict size $changed] nets to route again"
global_route -end_incremental

# PLACED DATABASE
# The changed nets are routed in a session of their own, with every other wire held.
flow::save patch_placed
set channel [open $::flow::dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
set channel [open $::flow::dir/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![info exists start_cell([$inst getName])]} {
        puts $channel [$inst getName]
    }
}
close $channel
