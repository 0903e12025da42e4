source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# Chains follow the first placement. The pins are placed again so that each scan port lies next to the
# end of its chain.
stitch_scan_chains $::env(FLOW_OUT)/scan_chains.txt
source $flow_dir/pins.tcl

# GRAY BUSES
# Where the settings ask for it, the net into each Gray synchronizer's first stage, which the inverter that
# synthesis leaves behind the pointer register drives, is kept from buffering once the chains have taken the
# first stages' SI pins off it. Any buffer that the first placement put there is taken out first. The
# inverter may still be resized, and the register's own output net, which also feeds its scan chain, stays
# free for hold repair.
if {$keep_gray_buses} {
    set kept 0
    set removed {}
    foreach inst [$block getInsts] {
        if {![string match $gray_first_stages [string map {\\ {}} [$inst getName]]]} continue
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        while {$driver ne "NULL"} {
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match INV* $master] || [$cell findITerm CLK] ne "NULL" || [$cell findITerm A] eq "NULL"} break
            lappend removed [$cell getName]
            set driver [[[$cell findITerm A] getNet] getFirstOutput]
        }
        incr kept
    }
    if {[llength $removed]} { remove_buffers [get_cells $removed] }
    foreach inst [$block getInsts] {
        if {[string match $gray_first_stages [string map {\\ {}} [$inst getName]]]} {
            [[$inst findITerm D] getNet] setDoNotTouch 1
        }
    }
    puts "gray buses: [llength $removed] buffers taken out, $kept first-stage nets kept from buffering"
    if {$kept != 32} { error "gray buses: found $kept first stages, expected 32" }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which no later repair may remove or resize. The
# functional constraints hold test_mode and scan_en by case analysis, and buffer_ports passes over such
# inputs, so those two are buffered one by one. Their nets reach every scan flop, and a small buffer that
# no repair may resize left the first branch of scan_en over the slew limit.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell $test_port_buffer -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port -net_name ${port}_port
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "ports: [llength $port_buffers] port buffers"

# The cells settle around the new chains and port buffers
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# SCAN ENABLE TREE
# Where the settings ask for it, the scan_en tree is built here of buffers alone and kept from repair.
if {$scan_enable_tree} {
    source $flow_dir/enable_tree.tcl
    build_enable_tree scan_en
    estimate_parasitics -placement
    check_enable_tree scan_en $scan_enable_slew_target "on placement estimates"
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SAVE
write_db $::env(FLOW_OUT)/3_1_global_place.odb
write_def $::env(FLOW_OUT)/3_1_global_place.def
write_verilog $::env(FLOW_OUT)/3_1_global_place.v
