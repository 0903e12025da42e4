# PINS OF A RELEASED SLOT
# A layout that drops into a released layout's slot takes every signal pin from that layout's DEF, with its
# layer, shape and place, and places none of its own. The supply pins come from the grid as before.
if {[info exists ::env(FLOW_PINS_DEF)] && $::env(FLOW_PINS_DEF) ne ""} {
    set def_channel [open $::env(FLOW_PINS_DEF)]
    set def_text [read $def_channel]
    close $def_channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> def_units] ||
        ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $def_text -> pin_text]} {
        error "pins: no units or pins in $::env(FLOW_PINS_DEF)"
    }
    set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set copied 0
    foreach {match name layer_name x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pin_text] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pins: $name of $::env(FLOW_PINS_DEF) is not a port" }
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        set layer [[$block getTech] findLayer $layer_name]
        set bpin [odb::dbBPin_create $bterm]
        set scale [expr {double($dbu) / $def_units}]
        odb::dbBox_create $bpin $layer [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
            [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
        $bpin setPlacementStatus FIRM
        incr copied
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[llength [$bterm getBPins]] != 1} { error "pins: [$bterm getName] has no pin in $::env(FLOW_PINS_DEF)" }
    }
    puts "pins: $copied signal pins taken from $::env(FLOW_PINS_DEF)"
    return
}

# GEOMETRY
set core [$block getCoreArea]
set die [$block getDieArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

set memories {}
set regfile_top $core_bottom
set regfile_east 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $memory_masters} continue
    lappend memories $inst
    if {$master eq "fakeregfile_128x64"} {
        set regfile_top [expr {max($regfile_top, [[$inst getBBox] yMax] / double($dbu))}]
        set regfile_east [expr {max($regfile_east, [[$inst getBBox] xMax] / double($dbu))}]
    }
}

# WEST EDGE
# Lanes 0 to 3 run north to south, each beside its own band, with SYSREF at mid-height.
set band [expr {$core_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {$core_top - $lane * $band}]
    set_io_pin_constraint -pin_names [get_ports "lane_clk$lane lane_rst_n$lane lane_data$lane\[*\]"] \
        -region [format "left:%.3f-%.3f" [expr {$top - $band + 1}] [expr {$top - 1}]]
}
set middle [expr {$core_bottom + $core_height / 2}]
set_io_pin_constraint -pin_names [get_ports sysref] -region [format "left:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]

# EAST EDGE
# The DPD stream leaves above the regfile columns, where the north strip ends.
set_io_pin_constraint -pin_names [get_ports {dpd_valid dpd_mb_start dpd_data[*]}] \
    -region [format "right:%.3f-%.3f" [expr {$regfile_top + 1}] [expr {$core_top - $pin_corner_keepout}]]

# NORTH EDGE
# core_clk is fixed at the middle, where its tree starts. The core reset is next to it and the AHB pins
# lie east of it over the host logic in the north strip.
set centre [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer_north_south -location [list $centre $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports core_rst_n] -region [format "top:%.3f-%.3f" [expr {$centre - 6}] [expr {$centre - 2}]]
set_io_pin_constraint -pin_names [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
                                             hreadyout hresp hrdata[*] irq}] \
    -region [format "top:%.3f-%.3f" [expr {$centre + 2}] [expr {$regfile_east - $pin_corner_keepout}]]

# SOUTH EDGE
# Test ports go where no memory covers the edge.
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] -region bottom:*
set exclusions {}
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin]} {
        lappend exclusions -exclude [format "bottom:%.3f-%.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}

place_pins -hor_layers $pin_layer_west_east -ver_layers $pin_layer_north_south \
    -corner_avoidance $pin_corner_keepout -min_distance 2 -min_distance_in_tracks {*}$exclusions
