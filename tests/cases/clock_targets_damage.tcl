# A damaged copy of a layout with clock trees for scripts/clock_targets.tcl, which must report each fault.
# On a layout without trees the check fails before it reaches them, because no tree is built.
# expect: core_clk at SS: skew
# expect: core_clk port register

# The flow of the 1.25 GHz grade marks some nets dont_touch (the scan_en tree, the nets into the Gray
# synchronizers), and the database refuses to rewire them, so this damaged copy drops the marks first.
foreach damage_net [$::block getNets] { $damage_net setDoNotTouch 0 }

# Eight buffers in front of the clock pin of one dpd output register
set register ""
set net [[$block findBTerm "dpd_data\[77\]"] getNet]
while {$register eq ""} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {[$driver findITerm CLK] ne "NULL"} {
        set register $driver
    } else {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 8} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_damage_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_damage_net_$index]
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
