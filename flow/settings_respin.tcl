source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# ID TIES
set id_tie_value 0x05                       ;# grade 1.0625 GHz, revision 5

# GRAY BUSES
# No buffer may go onto a Gray bus. With the 1.5 netlist, timing repair put a delay cell on one bit of the write
# pointer buses of lanes 1 and 2, so this layout too keeps the nets into the first stages from buffering.
set keep_gray_buses 1
