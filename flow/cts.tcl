source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# MEMORY CLOCK PINS
# The tree builder would give the memories a macro tree of their own, clocked well before the flops. Their
# clock pins leave the gated nets for the build and are hung on the register tree afterwards.
set memory_nets {}
foreach iterm [memory_clock_pins] {
    dict lappend memory_nets [[$iterm getNet] getName] $iterm
    $iterm disconnect
}

# TREES
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook cts
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY BRANCHES
# The memories need 50 ps of hold on every input, which their flops' clock-to-output and short paths do not
# give at FF. Each memory pin group gets a buffer fed from the gated tree at the level whose arrival lies
# memory_clock_lead ahead of the gate's flops, so hold is met by the clocking and not by data buffers.
# Setup into the memories has several hundred ps to spare, which pays for the early edge.
set slow_scene [lindex [sta::scenes] 0]
set branch 0
set memory_branches {}
dict for {root_name pins} $memory_nets {
    set root [$block findNet $root_name]
    lassign [tree_nets $root] nets sinks
    set leaf_times {}
    foreach iterm $sinks {
        set time [clock_arrival [sta::find_pin [pin_name $iterm]] core_clk $slow_scene]
        if {$time ne ""} { lappend leaf_times $time }
    }
    set target [expr {[mean $leaf_times] - $memory_clock_lead - $memory_buffer_delay}]

    set candidates {}
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set time [clock_arrival [sta::find_pin [pin_name $driver]] core_clk $slow_scene]
        if {$time ne ""} { lappend candidates [list $net $time {*}[[$driver getInst] getLocation]] }
    }

    # Pins within memory_group_reach of each other share a buffer: a face-to-face pair of capture memories,
    # or the read and write clocks of one regfile.
    set groups {}
    foreach iterm $pins {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy members
            if {hypot($x - $gx, $y - $gy) <= $memory_group_reach * $dbu} {
                lset groups $index 2 [concat $members [list $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $x $y [list $iterm]] }
    }

    foreach group $groups {
        lassign $group x y members
        # The candidate nearest in time, and among those within 5 ps of it, the nearest in place
        set best_gap [tcl::mathfunc::min {*}[lmap candidate $candidates { expr {abs([lindex $candidate 1] - $target)} }]]
        set choice ""
        set choice_distance 1e30
        foreach candidate $candidates {
            lassign $candidate net time cx cy
            if {abs($time - $target) > $best_gap + 5} continue
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $choice_distance} { set choice $net; set choice_distance $distance }
        }
        foreach iterm $members { $iterm connect $choice }
        set load_pins [lmap iterm $members { sta::find_pin [pin_name $iterm] }]
        set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $load_pins \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name memory_clock_$branch -net_name memory_clock_$branch]
        lappend memory_branches [list [get_full_name $buffer] $candidates \
            [expr {[mean $leaf_times] - $memory_clock_lead}]]
        puts [format "tree: memory branch %d on %s for %s" $branch [$choice getName] \
            [join [lmap iterm $members { pin_name $iterm }] " "]]
        incr branch
    }
}
detailed_placement
estimate_parasitics -placement

# MEMORY BRANCHES AS PLACED
# The tap is chosen by its own arrival, but the wire from the tap to a far memory buffer can make the memory
# late, not early. Where the settings ask for rounds, each branch's arrival at its memory pins is read on the
# placed tree, and a branch more than memory_branch_tolerance from its aim moves to the tap whose arrival
# makes up the difference, among those within 5 ps of that the nearest in place.
for {set round 0} {$round < $memory_branch_rounds} {incr round} {
    set moved 0
    foreach item $memory_branches {
        lassign $item name candidates aim
        set inst [$block findInst $name]
        set input [$inst findITerm A]
        set times {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set time [clock_arrival [sta::find_pin [pin_name $iterm]] core_clk $slow_scene]
            if {$time ne ""} { lappend times $time }
        }
        set error [expr {[mean $times] - $aim}]
        if {abs($error) <= $memory_branch_tolerance} continue
        set tap [$input getNet]
        set now [clock_arrival [sta::find_pin [pin_name [$tap getFirstOutput]]] core_clk $slow_scene]
        set want [expr {$now - $error}]
        set best_gap [tcl::mathfunc::min {*}[lmap candidate $candidates { expr {abs([lindex $candidate 1] - $want)} }]]
        lassign [$inst getLocation] x y
        set choice ""
        set choice_distance 1e30
        foreach candidate $candidates {
            lassign $candidate net time cx cy
            if {abs($time - $want) > $best_gap + 5} continue
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $choice_distance} { set choice $net; set choice_distance $distance }
        }
        if {$choice eq $tap} continue
        $input disconnect
        $input connect $choice
        incr moved
        puts [format "tree: round %d moves %s from %s to %s, %.1f ps from its aim" $round $name [$tap getName] \
            [$choice getName] $error]
    }
    if {!$moved} break
    estimate_parasitics -placement
}

# PIN BUFFERS
# A timing view lumps an input's net at its pin, while the routed net's resistance hides part of its
# capacitance from the top's driver, so the view reads that driver late where the net runs far. Where the
# settings give a reach, each input but the clocks and the constant test ports whose farthest load lies beyond
# it gets a kept buffer at the pin, which then drives the run inside the block. This comes after the trees, so
# that it moves none of their sinks, and before the timing repair, which counts the new buffers.
set pin_buffers {}
if {$pin_buffer_reach > 0} {
    set core [$block getCoreArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        if {$port in $constant_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        if {[sta::is_clock_src [sta::get_port_pin [get_ports $port]]]} continue
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set farthest 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            set farthest [expr {max($farthest, $reach / double($dbu))}]
        }
        if {$farthest <= $pin_buffer_reach} continue
        # At the pin, moved inside the core for the legalizer
        set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
        set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu)}]
        set name [regsub -all {\W} $port _]_pin
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
            -location [list $x $y] -buffer_name $name -net_name $name]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        lappend pin_buffers [format "%s (%.1f um)" $port $farthest]
    }
}
puts "tree: [llength $pin_buffers] pin buffers[expr {[llength $pin_buffers] ? ": [join $pin_buffers {, }]" : ""}]"
if {[llength $pin_buffers]} {
    detailed_placement
    estimate_parasitics -placement
}

# PORT BUDGETS
# The port budgets count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_$flow_mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures $::env(FLOW_OUT)/reports/cts_tree.txt

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_shift_hold -placement
detailed_placement
check_placement

# SAVE
write_db $::env(FLOW_OUT)/4_cts.odb
write_def $::env(FLOW_OUT)/4_cts.def
