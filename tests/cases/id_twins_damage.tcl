# A damaged copy of a respin database for scripts/id_twins.tcl, which must report each fault.
# expect: ID bit 0 has no twin
# expect: ID bit 1 has no twin
# expect: ID bit 2 has no twin
# expect: ID bit 3 has no twin
# expect: ID bit 4 has no twin
# expect: ID bit 5 has no twin
# expect: ID bit 6 has no twin
# expect: ID bit 7 has no twin

# Every ID bit left with its loaded tie alone, as synthesis leaves it without dont_touch
foreach damage_inst [$block getInsts] {
    if {![string match $id_tie_cells [string map {\\ {}} [$damage_inst getName]]]} continue
    set damage_net NULL
    foreach damage_iterm [$damage_inst getITerms] {
        if {[$damage_iterm isOutputSignal]} { set damage_net [$damage_iterm getNet] }
    }
    set damage_loads 0
    if {$damage_net ne "NULL"} {
        foreach damage_iterm [$damage_net getITerms] {
            if {[$damage_iterm isInputSignal]} { incr damage_loads }
        }
    }
    if {$damage_loads > 0} continue
    $damage_inst setDoNotTouch 0
    if {$damage_net ne "NULL"} { $damage_net setDoNotTouch 0 }
    odb::dbInst_destroy $damage_inst
}
