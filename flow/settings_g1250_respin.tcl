source [file join [file dirname [info script]] settings_g1250.tcl]
source [file join [file dirname [info script]] settings_spares.tcl]

# SCAN ENABLE TREE
# Placement also puts hold cells below the port buffer, and they are taken out with the buffers.
set scan_enable_tree_cells {BUF* INV* HB*}

# PIN BUFFERS
# A timing view lumps an input's net at its pin. Placement pulls an input's one buffer toward its loads, up to
# 118 um from the pin, and the top's driver then reads later into the view than into the routed net. The
# error grows with the square of the run: 3.6 ps at 99 um, so under 0.5 ps within this reach.
set pin_buffer_reach 30                     ;# um

# ID TIES
set id_tie_value 0x15                       ;# grade 1.25 GHz, revision 5
