source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(FLOW_THREADS)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)

source [file join [file dirname [info script]] check_common.tcl]

# PARASITICS FILE
# Estimated or freshly extracted wires would give other figures than the layout's own, so the report stops
# without its SPEF.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" || ![file readable $spef]} {
    fail "no parasitics at [expr {$spef eq "" ? "(none given)" : $spef}]"
    finish "worst paths" ""
}

# DESIGN
load_libraries $corner
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
load_parasitics worst_paths_${mode}_$corner

# The port budgets count from the mean arrival of the built tree, so the tree is taken as built before the
# constraints are read.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_$mode.sdc
set_propagated_clock [all_clocks]

# PATH CLASSES
# The memories' Liberty views do not mark them as macros, so their LEF class is asked instead.
proc on_macro {pin} {
    if {[$pin is_top_level_port]} { return 0 }
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
}

# A path between two clocks is a crossing where the constraints bound it by a max delay, and unbound where they
# do not, which no crossing of this block should be.
proc path_class {start end launch capture group} {
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
    if {[on_macro $start] || [on_macro $end]} { return memory }
    if {$launch ne $capture} { return [expr {$group eq "path delay" ? "crossing" : "unbound"}] }
    return register
}

# ENDPOINTS
# Every endpoint of every path group but the asynchronous checks, taken once at its worst path. A crossing
# endpoint lies in the max delay group as well as in its clock group, and the tables keep the worse of the two,
# while the summary keeps each class apart.
set worst_rows 10
set skipped_groups {asynchronous unconstrained}
set endpoints {}
set classes {}
foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
        if {[$path path_group_name] in $skipped_groups} continue
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        if {$start eq "" || $end eq "" || ![string is double -strict $slack]} {
            fail "$check path in group [$path path_group_name] without a start, an end or a slack"
            continue
        }
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        set class [path_class $start $end $launch $capture [$path path_group_name]]
        set end_name [get_full_name $end]
        set row [list $slack $class $launch [get_full_name $start] $end_name]

        set key [list $capture $check $class $end_name]
        if {![dict exists $classes $key] || $slack < [dict get $classes $key]} { dict set classes $key $slack }

        set key [list $capture $check $end_name]
        if {![dict exists $endpoints $key] || $slack < [lindex [dict get $endpoints $key] 0]} {
            dict set endpoints $key $row
        }
    }
}

# TABLES
set by_clock {}
dict for {key row} $endpoints {
    lassign $key capture check
    dict lappend by_clock [list $capture $check] $row
}
say [format "%-10s %-5s %4s %9s %-8s %-10s %-60s %s" clock check rank slack_ps class from_clock startpoint endpoint]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    foreach check {setup hold} {
        if {![dict exists $by_clock [list $clock $check]]} {
            fail "$clock has no $check path in $mode at $corner"
            continue
        }
        set rows [lsort -real -index 0 [dict get $by_clock [list $clock $check]]]
        set rank 0
        foreach row [lrange $rows 0 [expr {$worst_rows - 1}]] {
            lassign $row slack class launch start end
            say [format "%-10s %-5s %4d %9.1f %-8s %-10s %-60s %s" $clock $check [incr rank] $slack $class $launch \
                $start $end]
        }
    }
}

# SUMMARY
# Worst slack of each clock, check and class, with the endpoints counted, in a file that the make target joins
# with those of the other modes and corners.
set summary {}
dict for {key slack} $classes {
    lassign $key clock check class end_name
    set key [list $clock $check $class]
    if {![dict exists $summary $key]} { dict set summary $key [list 0 $slack $end_name] }
    lassign [dict get $summary $key] count best best_end
    if {$slack < $best} { set best $slack; set best_end $end_name }
    dict set summary $key [list [incr count] $best $best_end]
}
set summary_file [open $::env(CHECK_OUT)/worst_paths/${mode}_${corner}_summary.txt w]
puts $summary_file [format "%-10s %-6s %-6s %-5s %-8s %9s %9s  %s" clock mode corner check class endpoints worst_ps \
    worst_endpoint]
foreach key [lsort [dict keys $summary]] {
    lassign $key clock check class
    if {$clock ni $clocks} continue
    lassign [dict get $summary $key] count best best_end
    puts $summary_file [format "%-10s %-6s %-6s %-5s %-8s %9d %9.1f  %s" $clock $mode $corner $check $class $count \
        $best $best_end]
}
close $summary_file

finish "worst paths in $mode at $corner" "[llength $clocks] clocks, $worst_rows worst setup and hold endpoints each"
