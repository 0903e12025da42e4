source [file join [file dirname [info script]] settings_g1250.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# SCAN ENABLE TREE
# Placement also puts hold cells below the port buffer, and they are taken out with the buffers.
set scan_enable_tree_cells {BUF* INV* HB*}

# ID TIES
set id_tie_value 0x15                       ;# grade 1.25 GHz, revision 5
