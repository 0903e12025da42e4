source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# PIN BUFFERS
# A timing view lumps an input's net at its pin. Placement pulls an input's one buffer toward its loads, up to
# 118 um from the pin, and the top's driver then reads later into the view than into the routed net. The
# error grows with the square of the run: 3.6 ps at 99 um, so under 0.5 ps within this reach.
set pin_buffer_reach 30                     ;# um

# ID TIES
set id_tie_value 0x05                       ;# grade 1.0625 GHz, revision 5

# GRAY BUSES
# No buffer may go onto a Gray bus. With the 1.5 netlist, timing repair put a delay cell on one bit of the write
# pointer buses of lanes 1 and 2, so this layout too keeps the nets into the first stages from buffering.
set keep_gray_buses 1
