source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0} }
proc snap_up {value step} { expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0} }

# AREA
# Utilization counts the cells as they will be after the scan swap.
set cell_area 0.0
set memory_area 0.0
set captures {}
set regfiles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        switch [$master getName] {
            fakeram_256x128 { lappend captures $inst }
            fakeregfile_128x64 { lappend regfiles $inst }
        }
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} { set master $twin }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $captures] != 8 || [llength $regfiles] != 6} {
    error "floorplan: expected 8 capture memories and 6 regfiles, found [llength $captures] and [llength $regfiles]"
}

# OUTLINE
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
# The outline is frozen, so a later netlist changes the utilization, never the block's edge.
if {abs([snap $core_height $row_height] - $core_height) > 1e-6 || abs([snap $core_width $site_width] - $core_width) > 1e-6} {
    error [format "floorplan: core %.2f x %.2f um is off the %.3f um row and %.3f um site grid" $core_width $core_height $row_height $site_width]
}
set utilization [expr {($cell_area + $memory_area) / ($core_width * $core_height)}]

set capture_master [[lindex $captures 0] getMaster]
set regfile_master [[lindex $regfiles 0] getMaster]
set capture_width [microns [$capture_master getWidth]]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set macro_span [expr {$west_band + 8 * $capture_width + 4 * $capture_channel + $regfile_channel + 2 * $regfile_width
                    + $regfile_column_channel + $east_logic_min}]
if {$macro_span > $core_width || 3 * $regfile_height > $core_height - 2 * $row_height} {
    error [format "floorplan: the memories no longer fit the frozen core %.2f x %.2f um (macro rows %.2f um wide, regfile columns %.2f um high)" \
        $core_width $core_height $macro_span [expr {3 * $regfile_height}]]
}
if {$utilization >= 1.0} {
    error [format "floorplan: cells and memories take %.1f%% of the frozen core" [expr {100 * $utilization}]]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: cells %.1f um2, memories %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%% (%.0f%% at the freeze)" \
    $cell_area $memory_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# CAPTURE ROW
# Memories sit on the south core edge, so no short rows below them go without taps. Each pair faces
# a shared pin channel (pins west in R0, east in MY) and neighbouring pairs stand back to back. Reverse
# banks come first from the west and forward banks follow, next to the correlator.
proc bank_number {inst} {
    if {![regexp $::bank_regexp [$inst getName] -> number]} {
        error "floorplan: no bank number in [$inst getName]"
    }
    return $number
}
set banks [lsort -integer -index 0 [lmap inst $captures { list [bank_number $inst] $inst }]]
set capture_order [concat [lrange $banks 4 7] [lrange $banks 0 3]]

# Every memory starts on the site grid. Neighbours that stand back to back keep at least macro_back_gap
# between them, since a sliver under one site breaks the M4 spacing between their obstructions.
# The memories' M4 pins lie half a track off the core edge, so the row of memories stands one half pitch
# above it and every pin sits on an M4 track, where the router can reach it.
set x [snap_up [expr {$core_margin + $west_band}] $site_width]
set macro_bottom [snap_up $core_margin $macro_pin_pitch]
set y $macro_bottom
foreach {left right} $capture_order {
    place_macro -macro_name [[lindex $left 1] getName] -location [list $x $y] -orientation MY -exact
    set x [snap_up [expr {$x + $capture_width + $capture_channel}] $site_width]
    place_macro -macro_name [[lindex $right 1] getName] -location [list $x $y] -orientation R0 -exact
    set x [snap_up [expr {$x + $capture_width + $macro_back_gap}] $site_width]
}
set capture_east $x

# REGFILE COLUMNS
# Both columns have their pins east, toward the correlator: the west column across a channel of its own, the
# east column toward the open logic. The regfile pins stand three M4 tracks apart, and the router closes
# them only where the pin edge meets the M3 and M5 tracks as at regfile_x_phase, so each column starts on
# that phase of the common pitch of the site, M3 and M5 grids.
proc snap_phase {value} {
    set steps [expr {ceil(($value - $::regfile_x_phase) / $::regfile_x_pitch - 1e-6)}]
    expr {round(($::regfile_x_phase + $steps * $::regfile_x_pitch) * 1000) / 1000.0}
}
set regfile_order [lsort -integer -index 0 [lmap inst $regfiles { list [bank_number $inst] $inst }]]
set x [snap_phase [expr {$capture_east + $regfile_channel}]]
foreach column {0 1} {
    for {set level 0} {$level < 3} {incr level} {
        set inst [lindex $regfile_order [expr {3 * $column + $level}] 1]
        set y [expr {$macro_bottom + $level * $regfile_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    }
    set x [snap_phase [expr {$x + $regfile_width + $regfile_column_channel}]]
}
foreach inst [concat $captures $regfiles] { $inst setPlacementStatus FIRM }

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
source $flow_dir/pins.tcl

# POWER GRID
source $flow_dir/pdn.tcl

# SCAN FLOPS
swap_scan_flops

# SAVE
write_db $::env(FLOW_OUT)/2_floorplan.odb
write_def $::env(FLOW_OUT)/2_floorplan.def
report_design_area
