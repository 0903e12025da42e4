source [file join [file dirname [info script]] settings.tcl]

# ROUTING
# The first pass at 800 ps goes on to detailed routing however far timing misses at global route, so that
# every class of miss shows on the extracted layout.
set route_setup_limit 1000                  ;# ps
set route_hold_limit 1000                   ;# ps
