source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
read_spef $::env(FLOW_SPEF)
set sdc_dir $::env(FLOW_SDC_DIR)
set source_sdc $sdc_dir/$::env(FLOW_TOP)_$flow_mode.sdc

# REFERENCE PINS
# The port budgets count from the register of each clock that lies nearest its mean arrival. Sign-off chooses
# that register at each corner on its own, so it is chosen here in one session a corner on the extracted
# layout: setup budgets from the register of SS and hold budgets from that of FF. The FF session only writes
# its choice, and the SS session writes the hand-off file by name, which then needs none of the procedures
# that the block's own constraints source.
set corner [dict get $corner_tags [lindex $corner_names 0]]
set references {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} { error "no reference register for $clock" }
    set pin [lindex $words 3]
    dict set references $clock [list [get_full_name $pin] [format %.1f [clock_arrival $pin $clock [[lindex [sta::scenes] 0] name]]]]
}
if {![info exists ::env(HANDOFF_SDC)]} {
    set out [open $::env(HANDOFF_REFERENCES) w]
    puts $out [list $corner $references]
    close $out
    puts "handoff sdc: wrote the $corner reference registers to $::env(HANDOFF_REFERENCES)"
    exit
}
set in [open $::env(HANDOFF_REFERENCES)]
lassign [read $in] hold_corner hold_references
close $in
set references [dict create max $references min $hold_references]
set reference_corners [dict create max $corner min $hold_corner]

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

# A budget names its reference register once its -max or -min side is known.
foreach command $constraint_commands {
    rename $command real_$command
    proc $command {args} [string map [list COMMAND $command] {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            set side [expr {"-max" in $args ? "max" : ("-min" in $args ? "min" : "")}]
            if {$side eq ""} { error "COMMAND with a reference register must give -max or -min: $args" }
            set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
            lassign [dict get $::references $side $clock] name time
            set check [dict get {max setup min hold} $side]
            set note "$clock $check budgets count from $name, $time ps after the clock pin at [dict get $::reference_corners $side]."
            if {$note ni $::written_notes} {
                emit "# [join [split [wrap_text $note] "\n"] "\n# "]"
                lappend ::written_notes $note
            }
            lset args [expr {$at + 1}] [get_pins $name]
        }
        emit [join [concat COMMAND [lmap word $args { quote_word $word }]]]
    }]
}

proc wrap_text {text} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {[string length "$line $word"] > 110 && $line ne ""} { lappend lines $line; set line $word } else { set line [string trim "$line $word"] }
    }
    lappend lines $line
    join $lines "\n"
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
    if {![dict exists $::references max $clock] || ![dict exists $::references min $clock]} { error "no reference register for $clock" }
    list -clock $clock -reference_pin REFERENCE
}

# SOURCE FILES
# Comments and blank lines are copied. Loops and conditions are run here, and the comments inside a loop
# body are copied on its first pass only. Files under the constraints folder, a grade's folder included, are
# read in place, and the sign-off procedures are left out. A file that finds its neighbours by its own place
# gets the path of the file being copied for [info script].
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
    set command [string map [list {[info script]} [list $::current_sdc]] $command]
    switch -- $name {
        source {
            set file [uplevel #0 [list subst [lindex $command 1]]]
            if {![string match [file normalize constraints]/* [file normalize $file]]} return
            set in [open $file]
            set text [read $in]
            close $in
            set outer $::current_sdc
            set ::current_sdc $file
            copy_script $text $first
            set ::current_sdc $outer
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
            if {$name eq "set" || $name in $::constraint_commands} {
                uplevel #0 $command
            } else {
                error "no recorder for $name, so it would be lost from the hand-off file"
            }
        }
    }
}

# HAND-OFF FILE
set ::block_views 0
emit "# Generated by flow/handoff_sdc.tcl from $source_sdc on the final layout."
emit "# Port budgets count from the named reference registers at SS for setup and FF for hold, and the clock trees"
emit "# are built."
emit ""
set in [open $source_sdc]
set text [read $in]
close $in
set current_sdc $source_sdc
copy_script $text 1
emit ""
emit "# CLOCK TREES"
set_propagated_clock [all_clocks]
close $out
puts "handoff sdc: wrote $::env(HANDOFF_SDC) with reference registers for [llength [dict keys [dict get $references max]]] clocks"
