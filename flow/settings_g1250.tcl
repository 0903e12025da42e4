source [file join [file dirname [info script]] settings.tcl]

# POWER
# The grade draws about 16% more than release 1.1 on the same grid, and its drop peaks at the regfile columns in
# the east, where six regfiles and the correlator draw the most current. M8 carries signals nowhere, so its
# straps come three times as close; over each regfile the M5 strap pairs come twice as close, which doubles the
# vias down to its supply bars. The M9 straps, which are the supply pins, stay where they are.
set grid_m8_pitch 7.2                       ;# um
set grid_m8_offset 3.6
set regfile_strap_pitch 1.35                ;# um

# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, so the timer propagates no slew down its tree and no repair sees a
# slow branch. The flow builds the tree itself right after the port buffer: the loads are split in halves
# across their longer side until each group fits a buffer's fanout, one buffer goes to the middle of each
# group, and the same is done with those buffers, level by level, until the port buffer drives few enough.
# The tree's slews are read with scan_en free, and the tree is kept from every later repair.
set scan_enable_tree 1
set scan_enable_leaf_fanout 16              ;# scan flops, clock gates and other loads on a leaf buffer
set scan_enable_branch_fanout 8             ;# buffers on a branch buffer, and on the port buffer
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_R
set scan_enable_slew_target 160             ;# ps at SS on placement estimates, half the 320 ps limit
set scan_enable_slew_limit 320              ;# ps at SS, the specification's limit, on the extracted layout

# GRAY BUSES
# No buffer may go onto a Gray bus (specification, crossings). With the grade's placement, design repair at
# global placement put a buffer on one bit of lane 0's write pointer, so the grade keeps the nets into the
# synchronizers' first stages from buffering before the first placement. Their drivers may still be resized.
set keep_gray_buses 1

# TIMING REPAIR
# The grade's worst paths are the correlator's lag lanes and the power unit's partial sums, each a few tens of
# ps over 800 ps before repair. With the release aim of 10 ps their final slack moved with the placement (+40 ps
# in the flow's own reading of the first pass, +36 ps with the new scan_en tree), so repair aims at 25 ps.
set setup_margin 25                         ;# ps

# CLOCK TREES
# The memory branches take their tap by its arrival, but the wire from the tap to a regfile in the east
# columns made all six regfiles 45 to 50 ps later than the latest register in a trial layout, and the core
# skew 87 ps at SS. Up to three rounds read each branch's arrival on the placed tree and move it to a tap
# that brings it back to its aim.
set memory_branch_rounds 3
