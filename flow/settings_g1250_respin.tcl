source [file join [file dirname [info script]] settings_g1250.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# ID TIES
set id_tie_value 0x15                       ;# grade 1.25 GHz, revision 5
