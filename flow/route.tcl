source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# GLOBAL ROUTE
# Signals stay on M2 to M7, since M8 and M9 carry the supply straps. Without leave to overflow, global
# routing stops the stage on any overflow that remains.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack_by_scene "global route"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set hold_options [list -hold_margin $routed_hold_margin]
run_hook route
repair_timing -hold {*}$hold_options
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/reports/congestion_repair.rpt
estimate_parasitics -global_routing
set worst [report_worst_slack_by_scene "global route after repair"]

# Detailed routing starts only with timing nearly met, since the router cannot mend a real miss.
if {[dict get $worst setup] < -$route_setup_limit || [dict get $worst hold] < -$route_hold_limit} {
    error "route: timing at global route is not near met, detailed routing not started"
}
write_db $::env(FLOW_OUT)/5_1_global_route.odb

# DETAILED ROUTE
# The router's thread count is fixed, so a run repeats exactly.
set_thread_count $route_threads
detailed_route -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -or_seed $route_seed -verbose 1
puts "route: [count_route_violations $::env(FLOW_OUT)/reports/route_drc.rpt] violations left"

# SAVE
write_db $::env(FLOW_OUT)/5_2_route.odb
write_def $::env(FLOW_OUT)/5_2_route.def
