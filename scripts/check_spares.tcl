# SPARE CLUSTERS
# Sourced by check_floorplan.tcl. Cells are grouped into clusters by their names, spare_cNN_KIND_INDEX.
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}_c(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" [$inst getName] -> cluster kind index]} {
        dict lappend clusters [scan $cluster %d] [list $kind $inst]
    }
}
set planned_kinds {}
foreach {kind cell count} $spare_mix { dict set planned_kinds $kind [list $cell $count] }
dict set planned_kinds tie [list $spare_input_tie 0]
set centres {}
set spare_count 0
foreach cluster [lsort -integer [dict keys $clusters]] {
    set name [format "%s_c%02d" $spare_prefix $cluster]
    set found {}
    set inputs 0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [dict get $clusters $cluster] {
        lassign $entry kind inst
        incr spare_count
        if {![dict exists $planned_kinds $kind]} { fail "[$inst getName] is of no planned kind"; continue }
        dict incr found $kind
        set cell [lindex [dict get $planned_kinds $kind] 0]
        if {[[$inst getMaster] getName] ne $cell} { fail "[$inst getName] is [[$inst getMaster] getName], planned $cell" }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }

        # Kept from repair: dont_touch on gates and ties, none on flops
        set sequential [[$inst getMaster] isSequential]
        if {!$sequential && ![$inst isDoNotTouch]} { fail "[$inst getName] has no dont_touch" }
        if {$sequential && [$inst isDoNotTouch]} { fail "[$inst getName] is a flop with dont_touch, which stops the tree builder" }

        # Inputs tied low by a tie of the cluster, outputs open
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                incr inputs
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match "${name}_tie_*" [[$driver getInst] getName]]} {
                    set what [expr {$pin in {CLK} ? "clock" : ($pin in {SI SE} ? "scan pin $pin" : "input $pin")}]
                    fail "[$inst getName] $what is not tied by a tie of its cluster"
                }
            } elseif {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "[$inst getName] output $pin drives [$net getName]"
            }
        }
        if {$kind eq "tie"} {
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {![$net isDoNotTouch]} { fail "[$net getName] has no dont_touch" }
                }
            }
            if {$loads > $spare_tie_fanout} { fail "[$inst getName] drives $loads inputs, limit $spare_tie_fanout" }
        }
    }
    foreach {kind cell count} $spare_mix {
        set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
        if {$have != $count} { fail "cluster $name holds $have $kind, planned $count" }
    }
    set ties [expr {[dict exists $found tie] ? [dict get $found tie] : 0}]
    set ties_needed [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    if {$ties < $ties_needed} { fail "cluster $name has $ties input ties for $inputs inputs" }
    set cells [llength [dict get $clusters $cluster]]
    dict set centres $name [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
}
puts "spares: [dict size $clusters] clusters, $spare_count cells"

# Two clusters in each pin channel of the capture row
set captures [lsort -real -index 0 [lmap entry $captures { list [microns [[[lindex $entry 2] getBBox] xMin]] [lindex $entry 2] }]]
for {set position 1} {$position < [llength $captures]} {incr position 2} {
    set west_box [[lindex $captures [expr {$position - 1}] 1] getBBox]
    set west_edge [microns [$west_box xMax]]
    set east_edge [lindex $captures $position 0]
    set inside 0
    dict for {name centre} $centres {
        lassign $centre x y
        if {$x > $west_edge && $x < $east_edge && $y > [microns [$west_box yMin]] && $y < [microns [$west_box yMax]]} { incr inside }
    }
    if {$inside < $spare_channel_clusters} {
        fail [format "pin channel at x %.1f um holds %d spare clusters, planned %d" $west_edge $inside $spare_channel_clusters]
    }
}

# Reach: every cell but taps, fill and spares lies within spare_reach (Manhattan) of a cluster's centre
set worst 0.0
set out_of_reach 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [$master getName] in $fill_cells} continue
    if {[string match $spare_pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set nearest 1e9
    dict for {name centre} $centres {
        set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
    if {$nearest > $spare_reach} {
        incr out_of_reach
        if {$out_of_reach <= 5} { fail [format "%s is %.1f um from the nearest spare cluster, limit %.1f" [$inst getName] $nearest $spare_reach] }
    }
}
if {$out_of_reach > 5} { fail "[expr {$out_of_reach - 5}] more cells are out of reach of every spare cluster" }
if {$worst > 0} { puts [format "spares: farthest cell %s, %.1f um from a cluster" $worst_cell $worst] }

# ID TIES
# A TIEHI and a TIELO a bit, side by side, the one that gives the bit's value loaded and the other open
set id_cells {}
foreach inst [$block getInsts] {
    if {[string match $id_tie_cells [string map {\\ {}} [$inst getName]]]} {
        regexp {g_bit\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit
        dict lappend id_cells $bit $inst
    }
}
set read_value 0
for {set bit 0} {$bit < $id_tie_bits} {incr bit} {
    set cells [expr {[dict exists $id_cells $bit] ? [dict get $id_cells $bit] : {}}]
    set masters [lsort [lmap inst $cells { string range [[$inst getMaster] getName] 0 5 }]]
    if {$masters ne {TIEHIx TIELOx}} { fail "ID bit $bit has tie cells [lmap inst $cells { [$inst getMaster] getName }], planned one TIEHI and one TIELO"; continue }
    set loaded {}
    foreach inst $cells {
        if {![$inst isDoNotTouch]} { fail "ID tie [$inst getName] has no dont_touch" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                lappend loaded $inst
                if {![[$iterm getNet] isDoNotTouch]} { fail "ID bit $bit net [[$iterm getNet] getName] has no dont_touch" }
            }
        }
    }
    if {[llength $loaded] != 1} { fail "ID bit $bit has [llength $loaded] loaded tie cells, planned 1"; continue }
    set value [string match TIEHI* [[$loaded getMaster] getName]]
    set read_value [expr {$read_value | ($value << $bit)}]
    set planned [expr {($id_tie_value >> $bit) & 1}]
    if {$value != $planned} { fail "ID bit $bit reads $value, planned $planned" }
    lassign $cells first second
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    set apart [expr {(abs(([$first_box xMin] + [$first_box xMax]) - ([$second_box xMin] + [$second_box xMax])) +
                      abs(([$first_box yMin] + [$first_box yMax]) - ([$second_box yMin] + [$second_box yMax]))) / 2.0 / $dbu}]
    if {$apart > $id_tie_twin_distance} { fail [format "ID bit %d tie cells are %.2f um apart, limit %.1f" $bit $apart $id_tie_twin_distance] }
}
puts [format "ID ties: bits 7..0 read 0x%02X, planned 0x%02X" $read_value $id_tie_value]
