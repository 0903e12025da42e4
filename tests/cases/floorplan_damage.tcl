# A damaged copy of the placed design for scripts/check_floorplan.tcl, which must report each fault.
# expect: is_R0,_its_place_in_the_row_needs_MY
# expect: lies_in_the_halo_of
# expect: holds_[0-9]*_flops,_limit_500
# expect: signal_routing_reaches_M8
# expect: frozen_outline

# A capture memory turned away from its pin channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# A buffer moved into the halo of a regfile
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach memory [$block getInsts] {
        if {[[$memory getMaster] getName] ne "fakeregfile_128x64"} continue
        set box [$memory getBBox]
        $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
        break
    }
    break
}

# Settings that no longer match the layout
set scan_chain_limit 500
set signal_layers M2-M8
set core_width 270.00
