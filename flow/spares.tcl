source [file join [file dirname [info script]] setup.tcl]

proc microns {value} { expr {double($value) / $::dbu} }

# KEEP-OUTS
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set keepouts {}
set captures {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
                           [expr {[microns [$box xMax]] + $macro_halo_x}] [expr {[microns [$box yMax]] + $macro_halo_y}]]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend captures [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc kept_out {x y clearance} {
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$x > $left - $clearance && $x < $right + $clearance && $y > $bottom - $clearance && $y < $top + $clearance} {
            return 1
        }
    }
    return 0
}

# A point near a memory moves out of its halo by up to spare_point_shift, else it is dropped.
proc free_point {x y} {
    for {set step 0} {$step <= $::spare_point_shift / 0.25} {incr step} {
        set shift [expr {$step * 0.25}]
        foreach {dx dy} [list 0 0 [expr {-$shift}] 0 $shift 0 0 [expr {-$shift}] 0 $shift] {
            if {![kept_out [expr {$x + $dx}] [expr {$y + $dy}] $::spare_point_clearance]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return {}
}

# CLUSTER POINTS
# A grid over the core, without the points that fall on a memory or its halo, and two points up each pin channel
# of the capture row, between the memories of a face-to-face pair.
set points {}
set pitch_x [expr {($core_right - $core_left) / $spare_grid_columns}]
set pitch_y [expr {($core_top - $core_bottom) / $spare_grid_rows}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $spare_grid_columns} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
        set free [free_point $x $y]
        if {[llength $free]} { lappend points [list grid {*}$free] }
    }
}
set captures [lsort -real -index 0 $captures]
for {set position 1} {$position < [llength $captures]} {incr position 2} {
    lassign [lindex $captures [expr {$position - 1}]] - bottom west_edge top
    set east_edge [lindex $captures $position 0]
    set x [expr {($west_edge + $east_edge) / 2}]
    for {set index 1} {$index <= $spare_channel_clusters} {incr index} {
        lappend points [list channel $x [expr {$bottom + $index * ($top - $bottom) / ($spare_channel_clusters + 1)}]]
    }
}
puts [format "spares: %d grid points (pitch %.1f x %.1f um) and %d channel points" \
    [llength [lsearch -all -index 0 $points grid]] $pitch_x $pitch_y [llength [lsearch -all -index 0 $points channel]]]

# REACH
# Every placed cell but taps must lie within the reach of a point, less half a cluster's width for its spread.
# A cell that the first placement left on a memory or its halo is passed over here, because legalization moves
# it. The floorplan check holds the rule on the legal layout.
set limit [expr {$spare_reach - $spare_row_width / 2}]
set worst 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    if {[kept_out $x $y 0.0]} continue
    set nearest 1e9
    foreach point $points {
        set nearest [expr {min($nearest, abs($x - [lindex $point 1]) + abs($y - [lindex $point 2]))}]
    }
    if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
}
puts [format "spares: farthest cell %s, %.1f um from a point (limit %.1f)" $worst_cell $worst $limit]
if {$worst > $limit} { error "spares: $worst_cell is out of reach of every cluster point" }

# CLUSTERS
# Cells go in rows around the point and are legalized with the design by detailed placement. Every input is
# tied low, outputs stay open, and the gates and ties carry dont_touch so that no repair takes or removes them.
# The flops stay free of dont_touch, because the tree builder stops at such a flop. Their clocks are tied, so
# no clock reaches them, and with tied inputs and open outputs they lie on no timed path that repair could
# change.
set sites_per_micron [expr {1.0 / [microns [[[lindex [$block getRows] 0] getSite] getWidth]]}]
set rows {}
foreach row [$block getRows] { lappend rows [list [microns [[$row getBBox] yMin]] [$row getOrient]] }
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set db [ord::get_db]
proc master {name} {
    set found [$::db findMaster $name]
    if {$found eq "NULL"} { error "spares: no cell $name" }
    return $found
}

set cluster_index 0
set spare_cells 0
set spare_area 0.0
foreach point $points {
    lassign $point region point_x point_y
    set cluster [format "%s_c%02d" $spare_prefix $cluster_index]
    set cells {}
    foreach {kind cell count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block [master $cell] ${cluster}_${kind}_$index]
        }
    }

    # Input ties
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
    }
    set tie_count [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    set per_tie [expr {([llength $inputs] + $tie_count - 1) / $tie_count}]
    for {set tie 0} {$tie < $tie_count} {incr tie} {
        set inst [odb::dbInst_create $block [master $spare_input_tie] ${cluster}_tie_$tie]
        set net [odb::dbNet_create $block ${cluster}_low_$tie]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange $inputs [expr {$tie * $per_tie}] [expr {($tie + 1) * $per_tie - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        lappend cells $inst
    }

    # Rows around the point
    set width 0.0
    foreach inst $cells { set width [expr {$width + [microns [[$inst getMaster] getWidth]]}] }
    set row_count [expr {int(ceil($width / $spare_row_width))}]
    set first_y [expr {$point_y - $row_count * $row_height / 2}]
    set row_index 0
    set x [expr {$point_x - $spare_row_width / 2}]
    foreach inst $cells {
        set cell_width [microns [[$inst getMaster] getWidth]]
        if {$x + $cell_width > $point_x + $spare_row_width / 2 + 0.001} {
            incr row_index
            set x [expr {$point_x - $spare_row_width / 2}]
        }
        set y [expr {$first_y + $row_index * $row_height}]
        set row [lindex [lsort -real -index 0 [lmap entry $rows { list [expr {abs([lindex $entry 0] - $y)}] {*}$entry }]] 0]
        set site_x [expr {round($x * $sites_per_micron) / $sites_per_micron}]
        $inst setOrient [lindex $row 2]
        $inst setLocation [expr {round($site_x * $dbu)}] [expr {round([lindex $row 1] * $dbu)}]
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        set x [expr {$x + $cell_width}]
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_width * $row_height}]
    }
    dict incr regions $region
    incr cluster_index
}
puts [format "spares: %d clusters (%s), %d cells, %.1f um2" $cluster_index $regions $spare_cells $spare_area]

# ID TIES
# The 16 cells stand in one row beside the read multiplexer, at the middle of the loads of the 8 bit nets, each
# bit's unloaded cell next to its loaded one. They are fixed there, so legalization leaves the pairs together,
# and kept, with the bit nets, from every repair.
set id_cells {}
foreach inst [$block getInsts] {
    if {[string match $id_tie_cells [string map {\\ {}} [$inst getName]]]} { lappend id_cells $inst }
}
if {[llength $id_cells] != 2 * $id_tie_bits} {
    error "spares: found [llength $id_cells] ID tie cells, expected [expr {2 * $id_tie_bits}]"
}
set pairs {}
foreach inst $id_cells {
    regexp {g_bit\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit
    dict lappend pairs $bit $inst
}
set row_cells {}
set load_x 0.0
set load_y 0.0
set load_count 0
foreach bit [lsort -integer [dict keys $pairs]] {
    set loaded {}
    set twin {}
    foreach inst [dict get $pairs $bit] {
        set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} { lappend loaded $inst } else { lappend twin $inst }
    }
    if {[llength $loaded] != 1 || [llength $twin] != 1} { error "spares: ID bit $bit has [llength $loaded] loaded tie cells" }
    foreach iterm [$loaded getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        $net setDoNotTouch 1
        foreach load [$net getITerms] {
            if {[$load getInst] eq $loaded} continue
            lassign [[$load getInst] getLocation] x y
            set load_x [expr {$load_x + [microns $x]}]
            set load_y [expr {$load_y + [microns $y]}]
            incr load_count
        }
    }
    lappend row_cells $loaded $twin
}

# A free stretch of a row next to the loads' middle, clear of taps and other fixed cells
set row_width 0.0
foreach inst $row_cells { set row_width [expr {$row_width + [microns [[$inst getMaster] getWidth]]}] }
set centre_x [expr {$load_x / $load_count}]
set centre_y [expr {$load_y / $load_count}]
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { lappend fixed_boxes [$inst getBBox] }
}
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set placed 0
foreach entry [lsort -real -index 0 [lmap entry $rows { list [expr {abs([lindex $entry 0] - $centre_y)}] {*}$entry }]] {
    lassign $entry - row_y row_orient
    set start [expr {round(($centre_x - $row_width / 2) / $site_width) * $site_width}]
    set blocked 0
    foreach box $fixed_boxes {
        if {abs([microns [$box yMin]] - $row_y) > 0.001} continue
        if {[microns [$box xMax]] > $start && [microns [$box xMin]] < $start + $row_width} { set blocked 1; break }
    }
    if {$blocked || [kept_out $start $row_y 0.0] || [kept_out [expr {$start + $row_width}] $row_y 0.0]} continue
    set x $start
    foreach inst $row_cells {
        $inst setOrient $row_orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    }
    set placed 1
    break
}
if {!$placed} { error "spares: no free row stretch for the ID tie cells" }
puts [format "spares: %d ID bits with a tie cell pair each, in one row at %.2f %.2f um" [dict size $pairs] $start $row_y]

# PORT BUFFERS
# Every port but the clocks must reach the logic through a buffer. Timing-driven placement can put a buffer of
# its own on a port before the port buffers go in, buffer_ports then passes that port over, and the incremental
# placement can take that buffer out again. In the 800 ps layout this left core_rst_n on logic. A port whose
# net has a load other than one buffer gets a kept port buffer here.
set added {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    set port [$bterm getName]
    if {[sta::is_clock_src [sta::get_port_pin [get_ports $port]]]} continue
    set name [regsub -all {\W} $port _]_port
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_name $name -net_name $name
    set buffers [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
    if {[llength $buffers] != 1} { error "spares: port $port has [llength $buffers] loads after its buffer went in" }
    [lindex $buffers 0] setDoNotTouch 1
    lappend added "$port ([[lindex $buffers 0] getName])"
}
puts "spares: [llength $added] port buffers added[expr {[llength $added] ? ": [join $added {, }]" : ""}]"

# SAVE
write_db $::env(FLOW_OUT)/3_1_spares.odb
write_def $::env(FLOW_OUT)/3_1_spares.def
