set ::block_views 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FLOW_SPEF)

# TIMING VIEW
set corner [lindex $corner_names 0]
write_timing_model -library_name $::env(FLOW_TOP)_$corner $::env(VIEWS_DIR)/$::env(FLOW_TOP)_$corner.lib

# LAYOUT VIEW, NETLIST AND CONSTRAINTS
if {$corner eq "slow"} {
    write_abstract_lef $::env(VIEWS_DIR)/$::env(FLOW_TOP).lef
    write_verilog $::env(VIEWS_DIR)/$::env(FLOW_TOP).v
    write_sdc $::env(VIEWS_DIR)/$::env(FLOW_TOP).sdc
}
