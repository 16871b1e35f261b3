set source_file [file normalize $::env(SDC_FILE)]
set mode $::env(SDC_MODE)
set role $::env(SDC_ROLE)
set corner_name [dict get {slow SS typical TT fast FF} $role]

proc fail {text} {
    puts "STANDALONE SDC ERROR: $text"
    exit 1
}

# ROUTED BLOCK
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)
read_spef $::env(SDC_SPEF)

# SOURCE CONSTRAINTS
# Sourced once as sign-off reads them, so that the mean-arrival procedures can name each clock's reference
# register at this corner. The environment must not pick another mode or corner.
foreach name {SIGNOFF_MODE SIGNOFF_ROLE SIGNOFF_CORNER} {
    unset -nocomplain ::env($name)
}
set ::clock_tree_built 1
set sdc_mode $mode
set sdc_role $role
if {[catch {source $source_file} message]} {
    fail "$source_file: $message"
}
if {[info commands at_mean_arrival] eq ""} {
    fail "$source_file defines no at_mean_arrival"
}

# SOURCE TEXT
# Every comment block belongs to the command on the next line of code, which may run over several lines. A
# capitalised comment opens a section.
set channel [open $source_file]
set lines [split [read $channel] "\n"]
close $channel
set owned {}
set block {}
set number 0
foreach line $lines {
    incr number
    set text [string trim $line]
    if {[string match "#*" $text]} {
        lappend block $text
    } elseif {$text ne "" && [llength $block]} {
        set last $number
        set command $line
        while {![info complete $command] && $last < [llength $lines]} {
            append command "\n" [lindex $lines $last]
            incr last
        }
        dict set owned $number [list $last $block]
        set block {}
    }
}

# REPLAY
# The file runs again in an interpreter of its own, where every constraint is written out with its values and
# object queries resolved, and each comment block whose code ran comes out ahead of the next constraint.
set output {}
set current_line 0
set pending {}
set seen {}
set queries {}

proc section_of {block} {
    regexp {^# [A-Z][A-Z0-9 ]+$} [lindex $block 0]
}

proc executed {line} {
    global owned pending seen current_line
    set current_line $line
    if {[dict exists $seen $line] || ![dict exists $owned $line]} {
        return
    }
    dict set seen $line 1
    lassign [dict get $owned $line] last block
    if {[section_of $block]} {
        set pending {}
    }
    lappend pending [list $line $last $block]
}

# A comment on a branch or loop that wrote nothing is left out, unless it opens a section.
proc flush_comments {line} {
    global output pending
    foreach entry $pending {
        lassign $entry first last block
        if {$last > $first && ($line < $first || $line > $last) && ![section_of $block]} {
            continue
        }
        if {[section_of $block] && [llength $output]} {
            lappend output ""
        }
        lappend output {*}$block
    }
    set pending {}
}

proc object_query {command names} {
    if {[regexp {[\s{}\\"]} [join $names ""]]} {
        return "\[[list $command $names]\]"
    }
    return "\[$command {[join $names " "]}\]"
}

proc query {command args} {
    global queries
    set text "\[[list $command {*}$args]\]"
    set names {}
    foreach word $args {
        if {[string match "-*" $word]} {
            set names {}
            break
        }
        lappend names {*}$word
    }
    dict set queries $text [list $command $names]
    return $text
}

proc word_text {word} {
    global queries
    if {[dict exists $queries $word]} {
        return $word
    }
    set commands {}
    set names {}
    foreach item $word {
        if {![dict exists $queries $item]} {
            return [list $word]
        }
        lassign [dict get $queries $item] command found
        lappend commands $command
        lappend names {*}$found
    }
    if {[llength [lsort -unique $commands]] != 1 || ![llength $names]} {
        fail "cannot write the list of objects $word"
    }
    return [object_query [lindex $commands 0] $names]
}

proc constraint {command args} {
    global output current_line
    flush_comments $current_line
    lappend output [join [linsert [lmap word $args { word_text $word }] 0 $command] " "]
    return ""
}

proc reference {clock} {
    global pending
    lassign [at_mean_arrival $clock] clock_flag name pin_flag pin
    if {$pin_flag ne "-reference_pin"} {
        fail "$clock has no reference register; is the clock tree propagated?"
    }
    set pin_name [get_full_name $pin]
    set mean [format %.1f [mean_clock_arrival $name]]
    lappend pending [list 0 0 [list "# Budgets on $name count from $pin_name, the register nearest the mean" \
        "# $name arrival ($mean ps) in the routed block at this corner."]]
    return [list -clock $name -reference_pin [query get_pins $pin_name]]
}

proc skip_source {path} {
    global arrival_file
    if {[file normalize $path] ne $arrival_file} {
        fail "the constraints source $path, which the replay cannot follow"
    }
}

# The mean-arrival procedures are known by the path that the source constraints gave them.
set arrival_file ""
foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)} $line -> path]} {
        set arrival_file [file normalize $path]
    }
}

set replay [interp create]
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load
                 set_max_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
                 set_false_path set_multicycle_path set_clock_groups set_disable_timing} {
    interp alias $replay $command {} constraint $command
}
foreach command {get_ports get_clocks get_pins get_cells get_nets get_lib_cells all_clocks all_inputs all_outputs
                 all_registers current_design} {
    interp alias $replay $command {} query $command
}
interp alias $replay at_mean_arrival {} reference
interp alias $replay executed {} executed
interp eval $replay {
    rename source replay_file
    proc step {command operation} {
        set frame [info frame -2]
        if {[dict get $frame type] eq "source" && [dict exists $frame file] && [dict get $frame file] eq $::source_file} {
            executed [dict get $frame line]
        }
    }
    trace add execution replay_file enterstep step
}
interp alias $replay source {} skip_source
interp eval $replay [list set ::source_file $source_file]
interp eval $replay [list set ::sdc_mode $mode]
interp eval $replay [list set ::sdc_role $role]
interp eval $replay {set ::clock_tree_built 1}
if {[catch {interp eval $replay [list replay_file $source_file]} message]} {
    fail "replaying $source_file: $message"
}
interp delete $replay

# OUTPUT
set generator [file join scripts [file tail [info script]]]
set channel [open $::env(SDC_OUT) w]
puts $channel "# Written by $generator from $::env(SDC_FILE), mode $mode, $role corner ($corner_name)."
puts $channel "# Times in ps and loads in fF, as in the kit's Liberty files."
puts $channel ""
puts $channel [join $output "\n"]
close $channel
puts "standalone sdc: $mode at $corner_name written to $::env(SDC_OUT)"
