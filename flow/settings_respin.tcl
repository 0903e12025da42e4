source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# ID TIES
set id_tie_value 0x05                       ;# grade 1.0625 GHz, revision 5
