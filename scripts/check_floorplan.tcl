# Holds a placed database and the flow settings to the floorplan and scan targets.
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : [file join [file dirname [info script]] .. flow settings.tcl]}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc microns {value} { expr {double($value) / $::dbu} }

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
    fail [format "core %.2f x %.2f um, frozen outline %.2f x %.2f um" $width $height $core_width $core_height]
}
# Fill goes in last and does not count. Spare cells count, and their share is printed.
set used 0.0
set spare_used 0.0
set memories {}
set spare_pattern [expr {[info exists spare_prefix] ? "${spare_prefix}_c*" : ""}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    if {[$master isBlock]} { lappend memories $inst }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} { set spare_used [expr {$spare_used + $area}] }
}
set utilization [expr {$used / ($width * $height)}]
if {$utilization < $core_utilization - 0.01 || $utilization > $core_utilization + 0.06} {
    fail [format "utilization %.3f, planned %.3f (at most 6 points of repair growth)" $utilization $core_utilization]
}
puts [format "core %.2f x %.2f um, utilization %.3f" $width $height $utilization]
if {$spare_pattern ne ""} {
    puts [format "utilization without spare cells %.3f" [expr {($used - $spare_used) / ($width * $height)}]]
}

# MEMORIES
# All fourteen sit on the south core edge, within one M4 pitch, or on a regfile below them, in R0 or MY only. Capture
# memories alternate MY and R0 from the west, so each pair faces its pin channel; both regfile columns are
# MY, with their pins east.
set captures {}
set regfiles {}
foreach inst $memories {
    set box [$inst getBBox]
    set entry [list [microns [$box xMin]] [microns [$box yMin]] $inst]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend captures $entry } else { lappend regfiles $entry }
    if {[$inst getOrient] ni {R0 MY}} { fail "[$inst getName] is turned [$inst getOrient]" }
}
if {[llength $captures] != 8 || [llength $regfiles] != 6} {
    fail "expected 8 capture memories and 6 regfiles, found [llength $captures] and [llength $regfiles]"
}
set core_bottom [microns [$core yMin]]
set position 0
set previous_east 0.0
foreach entry [lsort -real -index 0 $captures] {
    lassign $entry x y inst
    set name [$inst getName]
    if {$y < $core_bottom - 0.001 || $y >= $core_bottom + $macro_pin_pitch} { fail "$name is not on the south core edge" }
    set expected [expr {$position % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} { fail "$name is [$inst getOrient], its place in the row needs $expected" }
    if {$position % 2} {
        set channel [expr {$x - $previous_east}]
        if {$channel < $capture_channel - 0.06} { fail [format "pin channel west of %s is %.2f um, planned %.2f" $name $channel $capture_channel] }
    }
    regexp $bank_regexp $name -> bank
    if {($position < 4) != ($bank >= 4)} { fail "$name (bank $bank) is on the wrong side: reverse banks west, forward banks east" }
    set previous_east [microns [[$inst getBBox] xMax]]
    incr position
}
set capture_east $previous_east
set columns [lsort -real -unique [lmap entry $regfiles { lindex $entry 0 }]]
if {[llength $columns] != 2} { fail "regfiles stand in [llength $columns] columns, planned 2" }
foreach entry $regfiles {
    lassign $entry x y inst
    if {[$inst getOrient] ne "MY"} { fail "[$inst getName] is [$inst getOrient], its column needs MY" }
    if {$x < $capture_east + $regfile_channel - 0.06} { fail "[$inst getName] leaves no pin channel beside the capture row" }
}

# KEEP-OUTS
# No standard cell may come within the halo of a memory.
set halos [lmap memory $memories {
    set keep [$memory getBBox]
    list [expr {[$keep xMin] - $macro_halo_x * $dbu + 1}] [expr {[$keep yMin] - $macro_halo_y * $dbu + 1}] \
         [expr {[$keep xMax] + $macro_halo_x * $dbu - 1}] [expr {[$keep yMax] + $macro_halo_y * $dbu - 1}] [$memory getName]
}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    foreach halo $halos {
        lassign $halo halo_left halo_bottom halo_right halo_top memory
        if {$right > $halo_left && $left < $halo_right && $top > $halo_bottom && $bottom < $halo_top} {
            fail "[$inst getName] lies in the halo of $memory"
        }
    }
}

# PIN SIDES
set die [$block getDieArea]
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} { return west }
        if {[$box xMax] >= [$die xMax]} { return east }
        if {[$box yMin] <= [$die yMin]} { return south }
        if {[$box yMax] >= [$die yMax]} { return north }
    }
    return none
}
set sides {lane_* west sysref west dpd_* east h* north irq north core_clk north core_rst_n north
           test_mode south scan_en south scan_* south}
set lane_height {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set edge [edge_of $bterm]
    if {$expected ne "" && $edge ne $expected} { fail "pin $name is on the $edge edge, planned $expected" }
    if {[regexp {^lane_data(\d)} $name -> lane]} {
        set y [microns [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
        dict lappend lane_height $lane $y
    }
}
for {set lane 1} {$lane < 4} {incr lane} {
    if {[dict exists $lane_height $lane] && [dict exists $lane_height [expr {$lane - 1}]]
        && [tcl::mathfunc::max {*}[dict get $lane_height $lane]] > [tcl::mathfunc::min {*}[dict get $lane_height [expr {$lane - 1}]]]} {
        fail "lane $lane pins are not south of lane [expr {$lane - 1}]"
    }
}
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
if {abs(([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > 1.0 * $dbu} {
    fail "core_clk is not at the middle of the north edge"
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[$tech findLayer $top_signal] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} { fail "signal routing reaches $top_signal, above M7" }
if {[$block getMaxRoutingLayer] > $top_level} { fail "the database allows signal routing above $top_signal" }
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]" }
            } elseif {$level > $top_level} {
                fail "pin [$bterm getName] on [[$box getTechLayer] getName], above $top_signal"
            }
        }
    }
}

# SCAN CHAINS
# Chains are traced from each scan_in port through buffers and inverters (any cell with one input and one
# output) to an SI pin, and on from each QN.
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
            set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
                if {[[lindex $outputs 0] getNet] ne "NULL"} { lappend nets [[lindex $outputs 0] getNet] }
            } else {
                lappend found [list pin $iterm]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
        }
    }
    return $found
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set inst [$candidate getInst]
            foreach pin {CLK A} {
                if {[$inst findITerm $pin] ne "NULL"} { set next [[$inst findITerm $pin] getNet]; break }
            }
        }
        set net $next
    }
    return ""
}
# Spare flops stay out of every chain, and the spare check below holds them.
set scan_flops 0
foreach inst [$block getInsts] {
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} continue
    if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
}
set stitched 0
set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { fail "no port scan_in\[$index\]"; continue }
    if {[$port getNet] eq "NULL"} continue
    set loads [loads_through_buffers [$port getNet]]
    if {[llength $loads] == 0} continue
    incr stitched
    set length 0
    set domains {}
    set last ""
    set end ""
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "pin" && [[[lindex $loads 0 1] getMTerm] getName] eq "SI"} {
        set last [[lindex $loads 0 1] getInst]
        incr length
        dict set domains [clock_port [$last findITerm CLK]] 1
        set output [[$last findITerm QN] getNet]
        set loads [lmap load [loads_through_buffers $output] {
            lassign $load kind object
            if {$kind eq "port" ? [string match scan_out* [$object getName]] : [[$object getMTerm] getName] eq "SI"} {
                set load
            } else continue
        }]
        if {$length > $scan_flops} break
    }
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port" || [[lindex $loads 0 1] getName] ne "scan_out\[$index\]"} {
        fail "chain $index does not end on scan_out\[$index\]"
    }
    if {$length > $scan_chain_limit} { fail "chain $index holds $length flops, limit $scan_chain_limit" }
    if {[dict size $domains] != 1} { fail "chain $index mixes clock domains: [dict keys $domains]" }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} { fail "chain $index ends on the first stage [$last getName]" }
    incr chained $length
    puts "chain $index: $length flops, [dict keys $domains]"
}
if {$stitched > 0 && ($stitched != $scan_chain_count || $chained != $scan_flops)} {
    fail "$stitched chains hold $chained of $scan_flops scan flops"
}
if {$stitched == 0} { puts "scan chains are not stitched yet" }

# PIN BUFFERS
# After the tree, where the settings give a reach, every input but the clocks and the constant test ports
# reaches all its loads within that reach of its pin (flow/cts.tcl puts a kept buffer at the pin of any input
# that does not). Before the tree the flow has not put them in, and the rule is not checked.
if {$pin_buffer_reach > 0 && [info exists ::env(CHECK_AFTER_TREE)]} {
    if {![info exists ::env(CHECK_CLOCKS)] || ![llength $::env(CHECK_CLOCKS)]} { error "check_floorplan: no clock ports given" }
    set inputs 0
    set widest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        if {$port in $::env(CHECK_CLOCKS) || $port in $constant_ports} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue
        incr inputs
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set farthest 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set farthest [expr {max($farthest, [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)
                + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]])}]
        }
        set widest [expr {max($widest, $farthest)}]
        if {$farthest > $pin_buffer_reach} {
            fail [format "input %s reaches a load %.1f um from its pin, limit %.1f" $port $farthest $pin_buffer_reach]
        }
    }
    puts [format "pin buffers: %d inputs, farthest load %.1f um from its pin, limit %.1f" $inputs $widest $pin_buffer_reach]
}

# SPARE CELLS AND ID TIES
# Only a layout whose settings plan spare cells has them.
if {$spare_pattern ne ""} { source [file join [file dirname [info script]] check_spares.tcl] }

# VERDICT
if {[llength $failures]} { error "check_floorplan: [llength $failures] failure(s)" }
puts "check_floorplan: passed"
