# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the block's supply pins. M8 and M9 carry the current across the block, M7 and M6 step
# it down, and M5 straps every 5.4 um land the rail vias, so no cell is more than 2.7 um of thin M1 and M2
# rail from a via stack. M5 to M7 are shared with signals and keep narrow straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $grid_m8_pitch -offset $grid_m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MEMORY GRIDS
# The memories have supply bars on M4 across their full width. The core M5 straps run over them and drop
# vias onto every bar they cross. A regfile is only 8.36 um wide, so at some phases of the core straps
# one of its supplies met a single strap, which left 23 mV of drop at the east column. Each regfile gets
# strap pairs of its own, three at the release pitch of 2.7 um (regfile_strap_pitch).
define_pdn_grid -name regfiles -macro -cells fakeregfile_128x64 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -pitch $regfile_strap_pitch -offset 0.7
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

define_pdn_grid -name memories -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
