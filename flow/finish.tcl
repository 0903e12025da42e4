source [file join [file dirname [info script]] setup.tcl]

# FILL
# Every gap in the rows gets a filler or decap cell, and the taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement

# FINAL LAYOUT
# The database and DEF are written before extraction, which would drop the router's patches.
write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
