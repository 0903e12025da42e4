source [file join [file dirname [info script]] settings.tcl]

# POWER
# The grade draws about 16% more than release 1.1 on the same grid, and its drop peaks at the regfile columns in
# the east, where six regfiles and the correlator draw the most current. M8 carries signals nowhere, so its
# straps come three times as close; over each regfile the M5 strap pairs come twice as close, which doubles the
# vias down to its supply bars. The M9 straps, which are the supply pins, stay where they are.
set grid_m8_pitch 7.2                       ;# um
set grid_m8_offset 3.6
set regfile_strap_pitch 1.35                ;# um

# ROUTING
# The first pass at 800 ps goes on to detailed routing however far timing misses at global route, so that
# every class of miss shows on the extracted layout.
set route_setup_limit 1000                  ;# ps
set route_hold_limit 1000                   ;# ps
