source $flow_dir/timing.tcl
source $::env(ECO_SETTINGS)

set eco_out $::env(FLOW_OUT)

# HOOK
# Settings that only the installed router takes, for the ECO's repairs.
proc run_eco_hook {} {
    if {[info exists ::env(ECO_HOOK)]} { uplevel #0 [list source $::env(ECO_HOOK)] }
}

# NAME LISTS
proc read_names {file} {
    set in [open $file]
    set names [split [string trimright [read $in] \n] \n]
    close $in
    return $names
}

proc write_names {file names} {
    set out [open $file w]
    foreach name $names { puts $out $name }
    close $out
}

# ECO CELLS AND NETS
# The cells of the start database are listed when it is written. Every other cell is the ECO's, and so are
# its nets and the base nets whose pins the edit changed.
proc start_cells {} {
    if {![info exists ::start_cell_set]} {
        set ::start_cell_set [dict create]
        foreach name [read_names $::eco_out/eco_start_cells.txt] { dict set ::start_cell_set $name 1 }
    }
    return $::start_cell_set
}

proc eco_cells {} {
    set start [start_cells]
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $start [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

proc eco_nets {} {
    set nets [dict create]
    if {[file exists $::eco_out/eco_touched_nets.txt]} {
        foreach name [read_names $::eco_out/eco_touched_nets.txt] {
            set net [$::block findNet $name]
            if {$net ne "NULL"} { dict set nets $name $net }
        }
    }
    foreach inst [eco_cells] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    return [dict values $nets]
}

# LOCKS
# Unchanged cells are locked while the legalizer runs, so only the ECO's cells move.
proc lock_unchanged {} {
    set start [start_cells]
    set ::locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_unchanged {} {
    foreach inst $::locked { $inst setPlacementStatus PLACED }
    set ::locked {}
}

proc legalize_eco_cells {} {
    lock_unchanged
    detailed_placement -max_displacement $::eco_max_displacement
    unlock_unchanged
}

# REPAIR LIMITS
# Repairs may change only the ECO's cells and nets and the nets named in free_nets. Clock nets stay as built.
# Unchanged cells are locked as well, because the repairs move cells near the paths they mend. The flags that
# the base database holds are put back afterwards, and a net that it keeps from repair, such as a branch of
# the grade's scan_en tree, stays kept even where the ECO added a load to it.
# No buffer may go onto a Gray bus, so the nets into the Gray synchronizers' first stages stay kept as well.
proc gray_bus_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![string match $::gray_first_stages [string map {\\ {}} [$inst getName]]]} continue
        set net [[$inst findITerm D] getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc restrict_repairs {{free_nets {}}} {
    lock_unchanged
    set ::kept_flags {}
    set kept_nets [dict create]
    foreach inst [$::block getInsts] {
        if {[$inst isDoNotTouch]} { lappend ::kept_flags $inst }
        $inst setDoNotTouch 1
    }
    foreach net [$::block getNets] {
        if {[$net isDoNotTouch]} {
            lappend ::kept_flags $net
            dict set kept_nets $net 1
        }
        $net setDoNotTouch 1
    }
    foreach net [gray_bus_nets] { dict set kept_nets $net 1 }
    set cells 0
    foreach inst [eco_cells] {
        $inst setDoNotTouch 0
        incr cells
    }
    set nets 0
    set free [concat [eco_nets] [lmap name $free_nets { $::block findNet $name }]]
    foreach net [lsort -unique $free] {
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $kept_nets $net]} continue
        $net setDoNotTouch 0
        incr nets
    }
    puts "eco: repairs limited to $cells cells and $nets nets"
}

proc release_repairs {} {
    unlock_unchanged
    foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
    foreach object $::kept_flags { $object setDoNotTouch 1 }
    name_repair_cells
}

# Cells that the repairs add take the ECO's prefix, so that one pattern names every added cell but the flops.
proc name_repair_cells {} {
    set index 0
    foreach inst [$::block getInsts] {
        if {[regexp "^${::eco_prefix}_repair_(\\d+)$" [$inst getName] -> number]} { set index [expr {max($index, $number)}] }
    }
    foreach inst [eco_cells] {
        if {[string match ${::eco_prefix}_* [$inst getName]] || [$inst findITerm CLK] ne "NULL"} continue
        $inst rename ${::eco_prefix}_repair_[incr index]
    }
}

# REWIRING
# The database refuses to connect to or disconnect from a net, or to rewire or remove a cell, that is kept
# from repair. Such a flag is lifted for the one change and then set again.
proc connect_pin {iterm net} {
    set lifted [lmap object [list $net [$iterm getInst]] { expr {[$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $lifted { $object setDoNotTouch 0 }
    $iterm connect $net
    foreach object $lifted { $object setDoNotTouch 1 }
}

proc disconnect_pin {iterm} {
    set lifted [lmap object [list [$iterm getNet] [$iterm getInst]] { expr {[$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $lifted { $object setDoNotTouch 0 }
    $iterm disconnect
    foreach object $lifted { $object setDoNotTouch 1 }
}

proc remove_cell {inst} {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
    set lifted [lmap object [concat $nets [list $inst]] { expr {[$object isDoNotTouch] ? $object : [continue]} }]
    foreach object $lifted { $object setDoNotTouch 0 }
    odb::dbInst_destroy $inst
    foreach object $lifted { if {$object ne $inst} { $object setDoNotTouch 1 } }
}

# TEST PORTS
# test_mode and scan_en are held by case analysis in both modes, so the timer gives their cones no slew and
# design repair sees no long wire there, which sign-off does measure. Where the settings list such ports in
# eco_case_free_ports, design repair and its count of misses run with them free, and the constraints are read
# again afterwards.
proc with_free_test_ports {script} {
    if {![info exists ::eco_case_free_ports]} { return [uplevel 1 $script] }
    unset_case_analysis [get_ports $::eco_case_free_ports]
    set result [uplevel 1 $script]
    read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_$::flow_mode.sdc
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    return $result
}

# CLOCK ARRIVALS
# Arrival of every register and memory clock pin in each scene, written as pin, scene and time.
proc write_clock_arrivals {file} {
    set out [open $file w]
    set pins {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] { lappend pins [list $pin [get_name $clock]] }
    }
    foreach iterm [memory_clock_pins] {
        set pin [sta::find_pin [pin_name $iterm]]
        foreach clock {core_clk} { lappend pins [list $pin $clock] }
    }
    foreach scene [sta::scenes] {
        foreach entry $pins {
            lassign $entry pin clock
            set time [clock_arrival $pin $clock $scene]
            if {$time ne ""} { puts $out [format "%s %s %.2f" [get_full_name $pin] [$scene name] $time] }
        }
    }
    close $out
}

proc read_clock_arrivals {file} {
    set arrivals [dict create]
    foreach line [read_names $file] {
        lassign $line pin scene time
        dict set arrivals "$pin $scene" $time
    }
    return $arrivals
}

# SCAN CHAINS
# The flops of a chain in shift order, found from its scan input. Repairs may have put buffers or inverter
# pairs between a flop and the next scan input, so the search goes through both and takes only an SI pin
# that an even number of inverters separates from the start.
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB\d)} $master]} { return buffer }
    if {[regexp {^(INV|CKINV)} $master]} { return inverter }
    return ""
}

proc next_scan_pin {net {port ""}} {
    set queue [list [list $net 0]]
    set seen [dict create]
    set found {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] current inverted
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port && !$inverted} { return $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {!$inverted} { lappend found $iterm }
                continue
            }
            set kind [repeater_kind $inst]
            if {$kind eq "" || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend queue [list $output [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
        }
    }
    if {[llength $found] > 1} { error "eco: [llength $found] scan inputs follow [$net getName]" }
    return [lindex $found 0]
}

proc trace_chain {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
        set si [next_scan_pin $net]
        if {$si eq ""} break
        set inst [$si getInst]
        if {[llength $flops] > 2000} { error "eco: chain $index does not end" }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[next_scan_pin $net "scan_out\[$index\]"] eq ""} { error "eco: chain $index does not reach its scan output" }
    return $flops
}

proc read_chain_ports {file} {
    set ports {}
    foreach line [read_names $file] {
        if {[lindex $line 0] eq "chain"} { dict set ports [lindex $line 1] [lindex $line 2] }
    }
    return $ports
}

proc write_chains {file ports} {
    set out [open $file w]
    dict for {index port} $ports {
        set flops [trace_chain $index]
        puts $out "chain $index $port [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    }
    close $out
}

# DETAILED ROUTING
proc route_eco_nets {report} {
    set_thread_count $::eco_route_threads
    detailed_route -output_drc $report -droute_end_iter $::route_iterations -or_seed $::route_seed -verbose 1
    set_thread_count $::env(FLOW_THREADS)
    set violations [count_route_violations $report]
    puts "eco: $violations routing violations left"
    if {$violations} { error "eco: the detailed route left $violations violations" }
}

# Rerouted nets can break the antenna rules again. Each round repairs them and routes the changed nets.
proc check_eco_antennas {report} {
    for {set round 1} {1} {incr round} {
        set violations [check_antennas -report_file $::eco_out/reports/eco_antennas_$round.rpt]
        puts "eco: $violations antenna violations after round $round"
        if {$violations == 0} return
        if {$round > $::eco_antenna_rounds} { error "eco: antenna violations remain after $::eco_antenna_rounds rounds" }
        global_route -start_incremental
        repair_antennas
        legalize_eco_cells
        global_route -end_incremental
        route_eco_nets $report
    }
}
