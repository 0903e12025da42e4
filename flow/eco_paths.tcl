source [file join [file dirname [info script]] settings.tcl]
source $::env(ECO_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
source [file join [file dirname [info script]] .. scripts check_common.tcl]

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" || ![file readable $spef]} {
    fail "no parasitics at [expr {$spef eq "" ? "(none given)" : $spef}]"
    finish "ECO paths" ""
}

# DESIGN
load_libraries $corner
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
load_parasitics eco_paths_${mode}_$corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_$mode.sdc
set_propagated_clock [all_clocks]

# ECO CELLS AND NEIGHBOURS
# The ECO's registers are the new ones and the base registers of the units that the change touches
# (eco_scope), whose inputs it rewired. Neighbours are the other registers within this distance of an added
# cell.
set eco_neighbour_distance 10.0
set added {}
set in [open $::env(ECO_ADDED)]
foreach line [split [read $in] \n] {
    if {[lindex $line 0] ne ""} { dict set added [lindex $line 0] 1 }
}
close $in
set dbu [$block getDefUnits]
set reach [expr {round($eco_neighbour_distance * $dbu)}]
set boxes {}
foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "added cell $name is not in the layout"; continue }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

set scope_pins {}
set neighbour_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$inst getName]
    set in_scope [expr {[dict exists $added $name] || [llength [lmap unit $::eco_scope { expr {[string match $unit* $name] ? 1 : [continue]} }]]}]
    set d_pin [get_pins -quiet "[string map {\[ \\\[ \] \\\]} $name]/D"]
    if {$d_pin eq ""} continue
    if {$in_scope} {
        lappend scope_pins $d_pin
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend neighbour_pins $d_pin; break }
    }
}
say "$mode at $corner: [llength $scope_pins] ECO register inputs, [llength $neighbour_pins] neighbour register inputs within $eco_neighbour_distance um"

# PATHS
proc table {title pins delay} {
    say "\n$title"
    say [format "%4s %9s  %-58s %s" rank slack_ps startpoint endpoint]
    set rows {}
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
        lappend rows [list [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    if {[llength $rows] == 0} { fail "no path for: $title" }
    set rank 0
    foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
        say [format "%4d %9.1f  %-58s %s" [incr rank] {*}$row]
    }
}

table "setup into the ECO's registers" [concat {*}$scope_pins] max
table "hold into the ECO's registers" [concat {*}$scope_pins] min
table "setup into the neighbours" [concat {*}$neighbour_pins] max
table "hold into the neighbours" [concat {*}$neighbour_pins] min

finish "ECO paths in $mode at $corner" "ten worst setup and hold paths into the ECO's registers and their neighbours"
