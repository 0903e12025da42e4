source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SCAN CHAINS
# Chains follow the first placement. The pins are placed again so that each scan port lies next to the
# end of its chain, and the cells settle around the new connections.
stitch_scan_chains $::env(FLOW_OUT)/scan_chains.txt
source $flow_dir/pins.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# SAVE
write_db $::env(FLOW_OUT)/3_1_global_place.odb
write_def $::env(FLOW_OUT)/3_1_global_place.def
write_verilog $::env(FLOW_OUT)/3_1_global_place.v
