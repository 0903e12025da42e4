source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/timing.tcl

# PARASITICS
proc extract {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::env(FLOW_OUT)/$name.spef
    read_spef $::env(FLOW_OUT)/$name.spef
}

# One incremental round: the repairs run between the start and end of an incremental global route, and the
# router then connects only what changed.
proc eco_round {repairs} {
    global_route -start_incremental
    uplevel #0 $repairs
    detailed_placement
    check_placement
    global_route -end_incremental
    set_thread_count $::route_threads
    detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt -droute_end_iter $::route_iterations \
        -or_seed $::route_seed -verbose 1
    set_thread_count $::env(FLOW_THREADS)
    puts "eco: [count_route_violations $::env(FLOW_OUT)/reports/eco_drc.rpt] violations left"
}

# FUNCTIONAL MODE
# Sign-off reads hold and removal at FF on some input paths several ps lower than this stage, so the ECO
# keeps eco_hold_margin in hand and starts a round whenever an end has less.
set hold_options [list -hold_margin $eco_hold_margin]
run_hook eco
extract 6_eco_func
set worst [report_worst_slack_by_scene "routed"]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $slew_misses slew and $cap_misses capacitance violations"
if {[dict get $worst setup] < 0 || [dict get $worst hold] < $eco_hold_margin || $slew_misses || $cap_misses} {
    eco_round {
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold {*}$hold_options
    }
    extract 6_eco_func
    report_worst_slack_by_scene "after the functional round"
} else {
    puts "eco: functional mode met, no round"
}

# SCAN ENABLE TREE
# Where the flow built the scan_en tree, no repair may change it, so its slews on the extracted layout are
# read here with scan_en free.
if {$scan_enable_tree} {
    source $flow_dir/enable_tree.tcl
    check_enable_tree scan_en $scan_enable_slew_limit "on extracted wires"
}

# SHIFT MODE
read_sdc -mode shift $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_shift.sdc
set_propagated_clock [all_clocks]
set worst [report_worst_slack_by_scene "routed, shift"]

# SCAN INPUTS
# On the paths from the scan inputs sign-off read hold at FF 14 ps lower than this session (-1.7 against
# +12.4 ps into the first flop of chain 3), so each first SI pin with less than scan_in_hold_margin here
# gets one delay cell in front of it.
set scan_in_ends {}
foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -group_path_count 100 -endpoint_path_count 1] {
    if {[sta::time_sta_ui [$path slack]] < $scan_in_hold_margin} {
        lappend scan_in_ends [get_full_name [$path pin]]
    }
}
puts "eco: [llength $scan_in_ends] scan input ends under $scan_in_hold_margin ps of hold"

proc pad_scan_inputs {ends} {
    set index 0
    foreach end $ends {
        set inst [$::block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
        set location [$inst getLocation]
        insert_buffer -buffer_cell $::hold_delay_cell -load_pins [list [get_pins $end]] \
            -location [lmap value $location { expr {$value / double($::dbu)} }] \
            -buffer_name scan_in_hold_$index -net_name scan_in_hold_$index
        incr index
    }
}

if {[dict get $worst hold] < $eco_hold_margin || [llength $scan_in_ends]} {
    eco_round {
        pad_scan_inputs $::scan_in_ends
        repair_timing -hold {*}$hold_options
    }
    extract 6_eco_shift
    report_worst_slack_by_scene "after the shift round"
} else {
    puts "eco: shift mode met, no round"
}

# SAVE
write_db $::env(FLOW_OUT)/6_eco.odb
write_def $::env(FLOW_OUT)/6_eco.def
