source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_common.tcl

# DETAILED ROUTE
# Only the nets without wires are routed, and the router rips up neighbours where it must.
route_eco_nets $eco_out/reports/eco_route_drc.rpt

# ANTENNAS
check_eco_antennas $eco_out/reports/eco_route_drc.rpt

# SAVE
write_db $eco_out/eco_2_route.odb
write_def $eco_out/eco_2_route.def
