source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
read_spef $::env(FLOW_SPEF)
set sdc_dir $::env(FLOW_SDC_DIR)
set source_sdc $sdc_dir/$::env(FLOW_TOP)_$flow_mode.sdc

# REFERENCE PINS
# The port budgets count from the register of each clock that lies nearest its mean arrival at every corner
# of the session. It is chosen here on the extracted layout and written out by name, so the hand-off file
# needs none of the procedures that the block's own constraints source.
set references {}
set reference_notes {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} { error "no reference register for $clock" }
    set pin [lindex $words 3]
    set name [get_full_name $pin]
    dict set references $clock $name
    set times {}
    foreach scene [sta::scenes] {
        set time [clock_arrival $pin $clock [$scene name]]
        lappend times [format "%.1f ps at %s" $time [dict get $corner_tags [$scene name]]]
    }
    dict set reference_notes $clock "$clock budgets count from the clock at $name,\n# which arrives [join $times { and }] after the clock pin."
}

# RECORDING
# Each constraint command is written with its arguments as they stand once variables and loops are resolved.
# A query is written as its own text, after checking that it finds something in the layout.
set out [open $::env(HANDOFF_SDC) w]
set queries {}
set written_notes {}

proc quote_word {word} {
    if {[dict exists $::queries $word] || [string is double -strict $word]} { return $word }
    return [list $word]
}

proc emit {line} {
    if {$line eq "" && $::last_line eq ""} return
    puts $::out $line
    set ::last_line $line
}
set last_line ""

set constraint_commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell
    set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_max_transition set_input_transition set_disable_timing}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}

foreach command $constraint_commands {
    rename $command real_$command
    proc $command {args} [string map [list COMMAND $command] {
        emit [join [concat COMMAND [lmap word $args { quote_word $word }]]]
    }]
}

foreach command $query_commands {
    rename $command real_$command
    proc $command {args} [string map [list COMMAND $command] {
        set words [lmap word $args { string trim [regsub -all {\s+} $word " "] }]
        set real_args [lmap word $args { expr {[dict exists $::queries $word] ? [dict get $::queries $word] : $word} }]
        set found [real_COMMAND {*}$real_args]
        if {[llength $found] == 0} { error "COMMAND $words finds nothing in the layout" }
        set text "\[[join [concat COMMAND [lmap word $words { quote_word $word }]]]\]"
        dict set ::queries $text $found
        return $text
    }]
}

rename at_mean_arrival real_at_mean_arrival
proc at_mean_arrival {clock} {
    set clock [string trim $clock {[]}]
    if {![dict exists $::references $clock]} { error "no reference register for $clock" }
    if {$clock ni $::written_notes} {
        emit "# [dict get $::reference_notes $clock]"
        lappend ::written_notes $clock
    }
    set pin_query [get_pins [dict get $::references $clock]]
    list -clock $clock -reference_pin $pin_query
}

# SOURCE FILES
# Comments and blank lines are copied. Loops and conditions are run here, and the comments inside a loop
# body are copied on its first pass only. Files under the constraints folder are read in place, and the
# sign-off procedures are left out.
proc copy_script {text first} {
    set chunk ""
    foreach line [split $text "\n"] {
        append chunk $line "\n"
        if {![info complete $chunk]} continue
        set command [string trim $chunk]
        set chunk ""
        if {$command eq ""} {
            emit ""
        } elseif {[string index $command 0] eq "#"} {
            if {$first} { emit $command }
        } else {
            copy_command $command $first
        }
    }
}

proc copy_command {command first} {
    regexp {^\S+} $command name
    switch -- $name {
        source {
            set file [uplevel #0 [list subst [lindex $command 1]]]
            if {[file dirname [file normalize $file]] ne [file normalize $::sdc_dir]} return
            set in [open $file]
            set text [read $in]
            close $in
            copy_script $text $first
        }
        foreach {
            lassign $command - variable values body
            set pass $first
            foreach value [uplevel #0 [list subst $values]] {
                uplevel #0 [list set $variable $value]
                copy_script $body $pass
                set pass 0
            }
        }
        if {
            if {[llength $command] != 3} { error "only a plain if is copied: $command" }
            if {[uplevel #0 [list expr [lindex $command 1]]]} { copy_script [lindex $command 2] $first }
        }
        default {
            if {[regexp {^set constraints_dir } $command]} {
                set ::constraints_dir $::sdc_dir
            } elseif {$name eq "set" || $name in $::constraint_commands} {
                uplevel #0 $command
            } else {
                error "no recorder for $name, so it would be lost from the hand-off file"
            }
        }
    }
}

# HAND-OFF FILE
set ::block_views 0
emit "# Generated by flow/handoff_sdc.tcl from constraints/[file tail $source_sdc] on the final layout."
emit "# Port budgets count from the named reference registers, and the clock trees are built."
emit ""
set in [open $source_sdc]
set text [read $in]
close $in
copy_script $text 1
emit ""
emit "# CLOCK TREES"
set_propagated_clock [all_clocks]
close $out
puts "handoff sdc: wrote $::env(HANDOFF_SDC) with [llength [dict keys $references]] reference registers"
