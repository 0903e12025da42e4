source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl

# PARASITICS
proc extract {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::eco_out/$name.spef
    read_spef $::eco_out/$name.spef
}

# One round: repairs limited to the ECO's nets and the free ones, between the start and end of an
# incremental global route, and the router then wires what changed.
proc eco_round {repairs} {
    global_route -start_incremental
    restrict_repairs $::free_nets
    uplevel #0 $repairs
    release_repairs
    legalize_eco_cells
    check_placement
    global_route -end_incremental
    route_eco_nets $::eco_out/reports/eco_timing_drc.rpt
}

# Cells on the late paths of the session's mode, from each failing end back to its launching register, that
# have a low-Vt twin of the same size take it. The wires stay as they are.
proc swap_late_path_vt {} {
    set swapped {}
    for {set pass 0} {$pass < 10} {incr pass} {
        set changed 0
        foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                set inst [$::block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {[string last / $name] - 1}]]]]
                if {$inst eq "NULL"} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    if {[$path_end pin] ne $pin} break
                    continue
                }
                set master [$inst getMaster]
                if {![string match *_ASAP7_75t_R [$master getName]]} continue
                set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} [$master getName]]]
                if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
                $inst swapMaster $twin
                lappend swapped [$inst getName]
                incr changed
            }
        }
        if {!$changed} break
    }
    puts "eco: [llength $swapped] cells on late paths swapped to low Vt: $swapped"
}

proc design_rule_misses {} {
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    puts "eco: $slew slew, $capacitance capacitance and $fanout fanout violations"
    expr {$slew + $capacitance + $fanout}
}

# CLOCK ARRIVALS
# Registers whose clock arrival moved from the released layout may have their data nets repaired for hold.
set setup_options [list -setup_margin $setup_margin]
set hold_options [list -hold_margin $eco_hold_margin]
run_hook eco
run_eco_hook
extract eco_3_func
write_clock_arrivals $eco_out/eco_arrivals_routed.txt
set start [read_clock_arrivals $eco_out/eco_arrivals_start.txt]
set moved {}
dict for {entry time} [read_clock_arrivals $eco_out/eco_arrivals_routed.txt] {
    if {![dict exists $start $entry]} continue
    set shift [expr {$time - [dict get $start $entry]}]
    if {abs($shift) > $eco_arrival_tolerance} { lappend moved [list {*}$entry [format %.2f $shift]] }
}
write_names $eco_out/reports/eco_moved_arrivals.txt $moved
set free_nets {}
foreach entry $moved {
    set pin [lindex $entry 0]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
    if {$inst eq "NULL"} continue
    foreach name {D SI} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend free_nets [[$iterm getNet] getName] }
    }
}
puts "eco: [llength $moved] clock arrivals moved by more than $eco_arrival_tolerance ps"

# FUNCTIONAL MODE
set worst [report_worst_slack_by_scene "routed"]
if {[dict get $worst setup] < 0 || [dict get $worst hold] < $eco_hold_margin || [with_free_test_ports { design_rule_misses }]} {
    eco_round {
        with_free_test_ports { repair_design }
        repair_timing -setup {*}$setup_options
        repair_timing -hold {*}$hold_options
    }
    check_eco_antennas $eco_out/reports/eco_timing_drc.rpt
    extract eco_3_func
    set worst [report_worst_slack_by_scene "after the functional round"]
    with_free_test_ports { design_rule_misses }
} else {
    puts "eco: functional mode met, no round"
}

# THRESHOLD SWAPS
# A late path may run through base logic that the repairs may not touch, such as the 1.0 adder in front of
# the magnitude select of release 1.1. Its regular-Vt cells then take their low-Vt twins, which need no new
# wires.
if {[dict get $worst setup] < 0} {
    swap_late_path_vt
    set worst [report_worst_slack_by_scene "after threshold swaps"]
}

# SHIFT MODE
read_sdc -mode shift $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_shift.sdc
set_propagated_clock [all_clocks]
set worst [report_worst_slack_by_scene "routed, shift"]
if {[dict get $worst hold] < $eco_hold_margin} {
    eco_round {
        repair_timing -hold {*}$hold_options
    }
    check_eco_antennas $eco_out/reports/eco_timing_drc.rpt
    extract eco_3_shift
    report_worst_slack_by_scene "after the shift round"
} else {
    puts "eco: shift mode met, no round"
}

# SCAN INPUTS OF NEW FLOPS
# A new flop's scan input is fed from the flop stitched in before it, often a few microns away. Where the
# settings give eco_scan_hold_margin, each such SI pin with less hold than that in the shift mode gets one delay
# cell in front of it, because sign-off read hold at FF there up to 2.5 ps below this session.
if {[info exists eco_scan_hold_margin]} {
    set scan_pins [dict create]
    foreach inst [eco_cells] {
        set si [$inst findITerm SI]
        if {$si ne "NULL"} { dict set scan_pins [sta::find_pin [pin_name $si]] $inst }
    }
    set scan_hold_ends {}
    foreach path [find_timing_paths -to [dict keys $scan_pins] -path_delay min -group_path_count [dict size $scan_pins] \
        -endpoint_path_count 1] {
        if {[sta::time_sta_ui [$path slack]] < $eco_scan_hold_margin} { lappend scan_hold_ends [$path pin] }
    }
    puts "eco: [llength $scan_hold_ends] of [dict size $scan_pins] new scan inputs under $eco_scan_hold_margin ps of hold"
    if {[llength $scan_hold_ends]} {
        eco_round {
            set index 0
            foreach pin $scan_hold_ends {
                set location [[dict get $scan_pins $pin] getLocation]
                insert_buffer -buffer_cell $hold_delay_cell -load_pins [list $pin] \
                    -location [lmap value $location { expr {$value / double($dbu)} }] \
                    -buffer_name ${eco_prefix}_scan_hold_$index -net_name ${eco_prefix}_scan_hold_net_$index
                incr index
            }
        }
        check_eco_antennas $eco_out/reports/eco_timing_drc.rpt
        extract eco_3_shift
        report_worst_slack_by_scene "after the scan input round"
    }
}

# SAVE
write_db $eco_out/eco_3_timing.odb
write_def $eco_out/eco_3_timing.def
