# CLOCK ARRIVALS
# Arrival of a rising clock edge at a pin in one scene, midway between early and late, as the port
# budgets count it. Empty if the pin sees no edge of that clock.
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# MEMORY CLOCK PINS
proc memory_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::memory_clock_pin_names} { lappend pins $iterm }
        }
    }
    return $pins
}

# TREE BELOW A NET
# Every net of the tree below a clock net, through buffers and inverters, and the register clock pins at its
# leaves.
proc tree_nets {root} {
    set nets [list $root]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm Y]
            if {[[$inst getMaster] isBlock] || $output eq "NULL"} {
                lappend sinks $iterm
            } elseif {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return [list $nets $sinks]
}

# PORT REGISTERS
# The registers that the core_clk port budgets time: the one behind sysref and those in front of the DPD
# outputs, found through any buffers and inverters between them and their ports.
proc single_input_cell {inst} {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} { return 0 }
    set inputs 0
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { incr inputs } }
    expr {$inputs == 1}
}

proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set registers {}
    set nets [list [[$block findBTerm sysref] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend registers $inst
            } elseif {[single_input_cell $inst]} {
                foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {![string match dpd_* [$bterm getName]]} continue
        set net [$bterm getNet]
        for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[$inst findITerm CLK] ne "NULL"} { lappend registers $inst; break }
            if {![single_input_cell $inst]} break
            foreach input [$inst getITerms] { if {[$input isInputSignal]} { set net [$input getNet] } }
        }
    }
    lmap inst [lsort -unique $registers] { sta::find_pin "[$inst getName]/CLK" }
}

# STAGE HOOKS
# Settings that only the installed router takes come from a hook file of the stage's name, if one is given.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}

# WORST SLACKS
# Worst setup and hold slack of the session's mode in each scene, printed with a label. Returns the worst of
# each over all scenes.
proc report_worst_slack_by_scene {label} {
    set worst {setup 1e30 hold 1e30}
    foreach scene [sta::scenes] {
        set line "$label: [$scene name]"
        foreach {check delay} {setup max hold min} {
            set slack 1e30
            set total 0.0
            foreach path [find_timing_paths -path_delay $delay -scene [$scene name] -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set value [sta::time_sta_ui [$path slack]]
                set slack [expr {min($slack, $value)}]
                set total [expr {$total + $value}]
            }
            foreach path [find_timing_paths -path_delay $delay -scene [$scene name] -group_path_count 1] {
                set slack [expr {min($slack, [sta::time_sta_ui [$path slack]])}]
            }
            append line [format " %s wns %.1f tns %.1f" $check $slack $total]
            dict set worst $check [expr {min([dict get $worst $check], $slack)}]
        }
        puts $line
    }
    return $worst
}

# ROUTER MARKERS
proc count_route_violations {file} {
    if {![file exists $file]} { return 0 }
    set in [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}

# SHIFT MODE
# The shift constraints replace the functional ones for the rest of the session, so a stage repairs the
# functional mode first and shift hold last. Shift hold buffers go on scan inputs and reset pins, which the
# functional mode does not time against a clock edge.
proc repair_shift_hold {parasitics} {
    read_sdc -mode shift $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_shift.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
    repair_timing -hold -hold_margin $::hold_margin
}

# CLOCK FIGURES
# Insertion and skew of each clock in every scene, over its registers, over the memory clock pins, and over
# both together, and the spread of the core_clk port registers around their mean. The timer takes the
# memories' clk and rclk pins for register clocks but not wclk, so all 20 are found in the layout and kept
# apart from the flops.
proc report_clock_figures {file} {
    set out [open $file w]
    puts $out [format "%-10s %-8s %-9s %6s %9s %13s %8s" clock corner sinks count min_ps insertion_ps skew_ps]
    set memory_pins [lmap iterm [memory_clock_pins] { sta::find_pin [pin_name $iterm] }]
    set memory_names [lmap pin $memory_pins { get_full_name $pin }]
    foreach scene [sta::scenes] {
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set arrivals {registers {} memories {} all {}}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                if {[get_full_name $pin] in $memory_names} continue
                set time [clock_arrival $pin $clock $scene]
                if {$time eq ""} continue
                dict lappend arrivals registers $time
            }
            foreach pin $memory_pins {
                set time [clock_arrival $pin $clock $scene]
                if {$time ne ""} { dict lappend arrivals memories $time }
            }
            if {[llength [dict get $arrivals memories]]} {
                dict set arrivals all [concat [dict get $arrivals registers] [dict get $arrivals memories]]
            }
            dict for {kind times} $arrivals {
                if {![llength $times]} continue
                set low [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                puts $out [format "%-10s %-8s %-9s %6d %9.1f %13.1f %8.1f" $clock [$scene name] $kind [llength $times] \
                    $low $high [expr {$high - $low}]]
            }
        }
    }
    if {"core_clk" in [lmap clock [all_clocks] { get_name $clock }]} {
        puts $out ""
        puts $out [format "%-10s %-8s %9s %9s %10s" group corner registers mean_ps spread_ps]
        set pins [port_register_clock_pins]
        foreach scene [sta::scenes] {
            set arrivals [lmap pin $pins { clock_arrival $pin core_clk $scene }]
            set centre [mean $arrivals]
            set spread [tcl::mathfunc::max {*}[lmap time $arrivals { expr {abs($time - $centre)} }]]
            puts $out [format "%-10s %-8s %9d %9.1f %10.1f" ports [$scene name] [llength $pins] $centre $spread]
            if {$spread > $::port_register_spread} {
                puts $out "ports: spread over $::port_register_spread ps at [$scene name]"
            }
        }
    }
    close $out
    set in [open $file]
    puts [read $in]
    close $in
}
