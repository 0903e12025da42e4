set ::block_views 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FLOW_SPEF)
set corner [lindex $corner_names 0]
set top $::env(FLOW_TOP)

# TIMING VIEW
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_DIR)/${top}_$corner.lib

# LAYOUT VIEW
# Every routing layer is used inside the block and M8 and M9 carry its grid, so the abstract blocks each
# layer in use over the whole die and leaves only the pins open.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$top.lef
}
