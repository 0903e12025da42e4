source [file join [file dirname [info script]] setup.tcl]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement

# SUPPLIES
# With every cell legal on its row, the rails and the memories must all be joined to the grid.
check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $::env(FLOW_OUT)/3_2_detail_place.odb
write_def $::env(FLOW_OUT)/3_2_detail_place.def
