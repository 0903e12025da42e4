# DRIVERS
# Block views are written without the outside drivers, because a timing model counts the driver of the clock
# port into every arc.
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# LOADS
set_load 4 [all_outputs]
set_load 10 [get_ports {hreadyout hresp hrdata[*] irq}]

# DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# Both memories come with a typical view only, so their arcs get twice the usual derate.
foreach memory {fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}
