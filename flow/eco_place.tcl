source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl
set db [ord::get_db]

# START
# Clock arrivals of the released layout on its own parasitics, for the comparison at the end.
read_spef $::env(ECO_START_SPEF)
write_clock_arrivals $eco_out/eco_arrivals_start.txt
remove_fillers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
}
write_names $eco_out/eco_start_cells.txt [lmap inst [$block getInsts] { $inst getName }]
write_db $eco_out/eco_0_start.odb
write_def $eco_out/eco_0_start.def
set chain_ports [read_chain_ports $::env(ECO_START_CHAINS)]
set chain_lengths {}
dict for {index port} $chain_ports { dict set chain_lengths $index [llength [trace_chain $index]] }

global_route -start_incremental

# NETLIST EDIT
source $::env(ECO_EDIT)
set touched [dict create]
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] 1 } }

foreach name $eco_nets { odb::dbNet_create $block $name }
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco: no net $net_name for $name/$pin" }
        connect_pin [$inst findITerm $pin] $net
        touch $net
    }
    lappend new_cells $inst
}
foreach entry $eco_reconnections {
    lassign $entry name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    touch [$iterm getNet]
    disconnect_pin $iterm
    connect_pin $iterm [$block findNet $net_name]
}
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    remove_cell $inst
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
global_connect
puts "eco: [llength $new_cells] cells added, [llength $eco_reconnections] pins rewired,\
    [llength $eco_removed] cells and $emptied nets removed"

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to, weighted by net size, and new cells pull
# on each other for some passes before the legalizer finds them sites among the locked cells.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_set [dict create]
foreach inst $new_cells { dict set new_set $inst 1 }
set pulls [dict create]
foreach inst $new_cells {
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
        set degree [expr {[llength $others] + [llength [$net getBTerms]]}]
        if {$degree == 0 || $degree > $eco_pull_degree} continue
        set weight [expr {1.0 / $degree}]
        foreach other $others {
            set other_inst [$other getInst]
            if {[dict exists $new_set $other_inst]} {
                lappend links [list $weight $other_inst]
            } else {
                lappend links [list $weight {*}[centre $other_inst]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend links [list $weight [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    dict set pulls $inst $links
}

set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
dict for {inst links} $pulls {
    foreach link $links {
        if {[llength $link] == 3} {
            set fixed_x [expr {$fixed_x + [lindex $link 1]}]
            set fixed_y [expr {$fixed_y + [lindex $link 2]}]
            incr fixed_count
        }
    }
}
set start_point [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
set positions [dict create]
foreach inst $new_cells { dict set positions $inst $start_point }
for {set pass 0} {$pass < $eco_pull_passes} {incr pass} {
    set moved [dict create]
    dict for {inst links} $pulls {
        set sum_x 0.0
        set sum_y 0.0
        set total 0.0
        foreach link $links {
            if {[llength $link] == 3} {
                lassign $link weight x y
            } else {
                lassign $link weight other
                lassign [dict get $positions $other] x y
            }
            set sum_x [expr {$sum_x + $weight * $x}]
            set sum_y [expr {$sum_y + $weight * $y}]
            set total [expr {$total + $weight}]
        }
        dict set moved $inst [expr {$total > 0 ? [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]] : [dict get $positions $inst]}]
    }
    set positions $moved
}
dict for {inst point} $positions {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
legalize_eco_cells

# CLOCK LEAVES
# The new flops get leaf buffers of their own, fed from the net that feeds an existing leaf buffer of the
# same branch, so each new leaf sits at the level of the old ones and no old leaf gains a load.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        if {[string match ICG* [[$driver_inst getMaster] getName]]} { return [list gate $driver_inst] }
        set net [[$driver_inst findITerm A] getNet]
    }
    error "eco: no clock source found for [$inst getName]"
}

# The name that the netlist edit gives a flop's clock: its port, or its clock gate
proc clock_source_name {inst} {
    lassign [clock_source $inst] kind source
    expr {$kind eq "port" ? $source : [$source getName]}
}

# Leaf buffers of the unchanged flops that match a pattern of eco_leaf_flops and hang below the given clock
# source, each with its position
proc leaf_buffers {source skip} {
    set leaves [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $skip $inst] || ![llength [lmap pattern $::eco_leaf_flops { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set leaf [$driver getInst]
        if {[string match ICG* [[$leaf getMaster] getName]] || [clock_source_name $inst] ne $source} continue
        dict set leaves $leaf [centre $leaf]
    }
    return $leaves
}

# Groups of at most size flops, split across the longer side at the median
proc split_group {flops size} {
    if {[llength $flops] <= $size} { return [list $flops] }
    set points [lmap inst $flops { list $inst {*}[centre $inst] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size] [split_group [lrange $sorted $half end] $size]
}

set new_flops [lmap inst $new_cells { expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]} }]
set branches [dict create]
foreach inst $new_flops {
    set clock_net_name [dict get $eco_flop_clocks [$inst getName]]
    dict lappend branches $clock_net_name $inst
}

# Each group takes the nearest existing leaf whose parent net feeds no other new leaf, and its buffer
# starts beside that leaf, so the parent net grows by one short branch and one input.
set leaf_index 0
set used_parents [dict create]
dict for {source flops} $branches {
    set leaves [leaf_buffers $source $new_set]
    if {[dict size $leaves] == 0} { error "eco: new flops on $source, and no flop of eco_leaf_flops hangs below it" }
    puts "eco: [llength $flops] new flops below $source"
    foreach group [split_group $flops $eco_leaf_size] {
        set points [lmap inst $group { centre $inst }]
        set x [mean [lmap point $points { lindex $point 0 }]]
        set y [mean [lmap point $points { lindex $point 1 }]]
        set nearest ""
        set nearest_distance 1e30
        foreach pass {fresh any} {
            dict for {leaf point} $leaves {
                set parent [[$leaf findITerm A] getNet]
                if {$pass eq "fresh" && [dict exists $used_parents $parent]} continue
                set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$distance < $nearest_distance} { set nearest $leaf; set nearest_distance $distance }
            }
            if {$nearest ne ""} break
        }
        set parent [[$nearest findITerm A] getNet]
        dict set used_parents $parent 1
        incr leaf_index
        set buffer [odb::dbInst_create $block [$nearest getMaster] ${eco_prefix}_clock_$leaf_index]
        set leaf_net [odb::dbNet_create $block ${eco_prefix}_clock_net_$leaf_index]
        $leaf_net setSigType CLOCK
        connect_pin [$buffer findITerm A] $parent
        [$buffer findITerm Y] connect $leaf_net
        foreach inst $group { [$inst findITerm CLK] connect $leaf_net }
        touch $parent
        $buffer setLocation {*}[$nearest getLocation]
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        dict set new_set $buffer 1
        puts [format "eco: leaf %s (%s) beside %s on %s for %d flops" [$buffer getName] [[$buffer getMaster] getName] \
            [$nearest getName] [$parent getName] [llength $group]]
    }
}
global_connect
legalize_eco_cells

# SCAN
# Each new flop takes SE from the net of the nearest base scan flop of its own clock domain and joins the
# chain of that flop. A chain whose share comes out odd hands one flop to the nearest other odd chain of the
# domain, so every chain grows by an even number and keeps its output polarity. Each share is stitched in as
# one run in front of the chain flop nearest to it.
proc clock_port {inst} {
    lassign [clock_source $inst] kind source
    expr {$kind eq "port" ? $source : [clock_port $source]}
}

set chain_of [dict create]
set chain_points {}
dict for {index port} $chain_ports {
    foreach inst [trace_chain $index] {
        dict set chain_of $inst $index
        lappend chain_points [list $inst $index $port {*}[centre $inst]]
    }
}

proc nearest_chain_flop {inst port {chain ""}} {
    lassign [centre $inst] x y
    set best ""
    set best_distance 1e30
    foreach point $::chain_points {
        lassign $point other index chain_port px py
        if {$chain_port ne $port || ($chain ne "" && $index != $chain)} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} { set best $other; set best_distance $distance }
    }
    list $best $best_distance
}

set shares [dict create]
set flop_port [dict create]
foreach inst $new_flops {
    set port [clock_port $inst]
    dict set flop_port $inst $port
    set nearest [lindex [nearest_chain_flop $inst $port] 0]
    if {$nearest eq ""} { error "eco: no chain of $port for [$inst getName]" }
    connect_pin [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    touch [[$nearest findITerm SE] getNet]
    dict lappend shares [dict get $chain_of $nearest] $inst
}
while {1} {
    set odd [lmap index [dict keys $shares] { expr {[llength [dict get $shares $index]] % 2 ? $index : [continue]} }]
    if {[llength $odd] == 0} break
    set best ""
    foreach from $odd {
        foreach to $odd {
            if {$from == $to || [dict get $chain_ports $from] ne [dict get $chain_ports $to]} continue
            foreach inst [dict get $shares $from] {
                set distance [lindex [nearest_chain_flop $inst [dict get $chain_ports $to] $to] 1]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst $from $to] }
            }
        }
    }
    if {$best eq ""} { error "eco: an odd number of new flops in the domain of chain [lindex $odd 0], which would change polarity" }
    lassign $best distance inst from to
    dict set shares $from [lsearch -all -inline -not -exact [dict get $shares $from] $inst]
    dict lappend shares $to $inst
}

dict for {index flops} $shares {
    set points [lmap inst $flops { centre $inst }]
    set x [mean [lmap point $points { lindex $point 0 }]]
    set y [mean [lmap point $points { lindex $point 1 }]]
    set anchor ""
    set anchor_distance 1e30
    foreach point $chain_points {
        lassign $point other chain port px py
        if {$chain != $index} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $anchor_distance} { set anchor $other; set anchor_distance $distance }
    }
    # Run order: from the flop farthest from the anchor, each time to the nearest one left
    lassign [centre $anchor] ax ay
    set left $flops
    set current [lindex [lsort -real -decreasing -index 1 [lmap inst $left {
        lassign [centre $inst] fx fy
        list $inst [expr {abs($fx - $ax) + abs($fy - $ay)}]
    }]] 0 0]
    set order {}
    while {[llength $left]} {
        lappend order $current
        set left [lsearch -all -inline -not -exact $left $current]
        if {![llength $left]} break
        lassign [centre $current] cx cy
        set current [lindex [lsort -real -index 1 [lmap inst $left {
            lassign [centre $inst] fx fy
            list $inst [expr {abs($fx - $cx) + abs($fy - $cy)}]
        }]] 0 0]
    }
    set anchor_si [$anchor findITerm SI]
    set previous [$anchor_si getNet]
    touch $previous
    disconnect_pin $anchor_si
    foreach inst $order {
        connect_pin [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
    }
    connect_pin $anchor_si $previous
    puts "eco: chain $index takes [llength $order] flops in front of [$anchor getName]"
}

dict for {index port} $chain_ports {
    set length [llength [trace_chain $index]]
    set added [expr {$length - [dict get $chain_lengths $index]}]
    if {$added % 2} { error "eco: chain $index grew by $added flops" }
}
write_chains $eco_out/scan_chains.txt $chain_ports
write_names $eco_out/eco_touched_nets.txt [dict keys $touched]

# REPAIRS BEFORE ROUTING
# On placement estimates, nets that now drive many more pins get buffers and the new logic is sized for
# setup. Hold waits for the extracted wires.
set setup_options [list -setup_margin $setup_margin]
set hold_options {}
run_eco_hook
estimate_parasitics -placement
restrict_repairs
with_free_test_ports { repair_design }
repair_timing -setup {*}$setup_options
release_repairs
legalize_eco_cells
check_placement

# GLOBAL ROUTE
# Each net whose pins changed loses its wires, so the router connects it anew.
set rerouted 0
foreach net [eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets removed"
global_route -end_incremental -congestion_report_file $eco_out/reports/eco_congestion.rpt

# SAVE
write_db $eco_out/eco_1_place.odb
write_def $eco_out/eco_1_place.def
