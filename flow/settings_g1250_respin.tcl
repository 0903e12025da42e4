source [file join [file dirname [info script]] settings_g1250.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# SCAN ENABLE TREE
# Placement also puts hold cells below the port buffer, and they are taken out with the buffers.
set scan_enable_tree_cells {BUF* INV* HB*}

# PORT BUFFERS
# Placement's repair put the one buffer of sysref 118 um from its pin, and the timing view, which lumps that net at
# the pin, read its hold 6 ps late. Inputs farther than this from their buffer get a kept one at the pin.
set port_buffer_reach 30                    ;# um

# ID TIES
set id_tie_value 0x15                       ;# grade 1.25 GHz, revision 5
