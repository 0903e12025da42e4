# A damaged copy of a respin database for the spare and ID tie rules of scripts/check_floorplan.tcl, which must
# report each fault.
# expect: cluster spare_c00 holds 5 inv, planned 6
# expect: spare_c01_nand_0 has no dont_touch
# expect: spare_c02_flop_0 clock is not tied by a tie of its cluster
# expect: spare_c02_flop_1 scan pin SI is not tied by a tie of its cluster
# expect: spare_c03_tie_0 drives 32 inputs, limit 16
# expect: spare_c04_inv_0 output Y drives
# expect: spare_c05_xor_0 is XOR2x1_ASAP7_75t_R, planned XOR2xp5_ASAP7_75t_R
# expect: holds 0 spare clusters, planned 2
# expect: from the nearest spare cluster, limit 40.0
# expect: ID bit 0 tie cells are
# expect: ID bit 2 reads 0, planned 1
# expect: ID bit 5 has tie cells
# expect: ID bit 7 net

proc damaged {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "damage: no cell $name" }
    return $inst
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}

# Spares, ID ties and their nets are dont_touch, which stops every edit on them. It is lifted while the faults
# are planted and put back before the last two, so that only the planted faults show.
set lifted {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend lifted $object
    }
}

# A spare missing from its cluster
set lifted [lsearch -all -inline -not -exact $lifted [damaged spare_c00_inv_5]]
odb::dbInst_destroy [damaged spare_c00_inv_5]

# A spare flop on the core clock and in a chain
set flop [damaged spare_c02_flop_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
set flop [damaged spare_c02_flop_1]
[$flop findITerm SI] disconnect
foreach inst [$block getInsts] {
    if {[$inst findITerm QN] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL" && ![string match spare* [$inst getName]]} {
        [$flop findITerm SI] connect [[$inst findITerm QN] getNet]
        break
    }
}

# One tie with the inputs of two
set net [[output_of [damaged spare_c03_tie_0]] getNet]
foreach iterm [[[output_of [damaged spare_c03_tie_1]] getNet] getITerms] {
    if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $net }
}

# A spare output that drives another spare
set second [damaged spare_c04_inv_1]
[$second findITerm A] disconnect
set net [odb::dbNet_create $block spare_damage]
[output_of [damaged spare_c04_inv_0]] connect $net
[$second findITerm A] connect $net

# Another cell type
[damaged spare_c05_xor_0] swapMaster [[ord::get_db] findMaster XOR2x1_ASAP7_75t_R]

# The clusters of the westmost pin channel moved up into the north strip, and those of the west band's west
# column out to the east, which leaves cells out of reach
set captures [lsort -real -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]]
set west_edge [lindex $captures 0 1]
set east_edge [lindex $captures 1 0]
foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] > $west_edge && [$box xMax] < $east_edge} {
        $inst setLocation [$box xMin] [expr {[$box yMin] + 90 * $dbu}]
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && [[$inst getBBox] xMax] < 30 * $dbu} {
        set box [$inst getBBox]
        $inst setLocation [expr {[$box xMin] + 200 * $dbu}] [$box yMin]
    }
}

# ID ties: a twin moved away, a bit's net moved to its twin, a twin removed, a bit's net left to repair
proc id_cells {bit} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![string match "u_regs.u_id_ties.g_bit\\\[$bit\\\]*" [string map {\\ {}} [$inst getName]]]} continue
        set inst
    }
}
foreach inst [id_cells 0] {
    if {[[output_of $inst] getNet] eq "NULL" || [llength [[[output_of $inst] getNet] getITerms]] < 2} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + 5 * $dbu}] [$box yMin]
    }
}
set loaded {}
set twin {}
foreach inst [id_cells 2] {
    if {[[output_of $inst] getNet] ne "NULL" && [llength [[[output_of $inst] getNet] getITerms]] > 1} { set loaded $inst } else { set twin $inst }
}
set net [[output_of $loaded] getNet]
[output_of $loaded] disconnect
if {[[output_of $twin] getNet] ne "NULL"} { [output_of $twin] disconnect }
[output_of $twin] connect $net
foreach inst [id_cells 5] {
    if {[[output_of $inst] getNet] eq "NULL" || [llength [[[output_of $inst] getNet] getITerms]] < 2} {
        set lifted [lsearch -all -inline -not -exact $lifted $inst]
        odb::dbInst_destroy $inst
    }
}
foreach object $lifted { $object setDoNotTouch 1 }

# A spare that repair may take, and an ID bit's net that repair may buffer
[damaged spare_c01_nand_0] setDoNotTouch 0
foreach inst [id_cells 7] {
    if {[[output_of $inst] getNet] ne "NULL"} { [[output_of $inst] getNet] setDoNotTouch 0 }
}
