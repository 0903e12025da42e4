source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}
set report_dir $::env(FLOW_OUT)/reports
file mkdir $report_dir
set stage $::env(FLOW_STAGE)

proc entry {table key} { expr {[dict exists $table $key] ? [dict get $table $key] : 0} }

# TIMING BY CLOCK
# Worst and total negative slack of each capture clock, setup and hold, with ideal clocks before the tree.
set table [open $report_dir/${stage}_${flow_mode}_timing.txt w]
puts $table [format "%-10s %-6s %10s %12s %8s" clock check wns_ps tns_ps failing]
foreach check {max min} {
    set worst {}
    set total {}
    set failing {}
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
        set clock [$path target_clk]
        set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
        if {$slack < 0} {
            dict set total $name [expr {[entry $total $name] + $slack}]
            dict incr failing $name
        }
    }
    foreach name [lsort [dict keys $worst]] {
        puts $table [format "%-10s %-6s %10.1f %12.1f %8d" $name [expr {$check eq "max" ? "setup" : "hold"}] \
            [dict get $worst $name] [entry $total $name] [entry $failing $name]]
    }
}
close $table
set table [open $report_dir/${stage}_${flow_mode}_timing.txt]
puts [read $table]
close $table

# PATHS AND CONSTRAINTS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $report_dir/${stage}_${flow_mode}_paths.txt
check_setup -verbose > $report_dir/${stage}_${flow_mode}_check_setup.txt

# CLOCK FIGURES
if {$::clock_tree_built && $flow_mode eq "func"} { report_clock_figures $report_dir/${stage}_clocks.txt }

# AREA
report_design_area
