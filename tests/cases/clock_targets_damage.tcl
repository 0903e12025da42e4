# A damaged copy of a layout with clock trees for scripts/clock_targets.tcl, which must report each fault.
# On a layout without trees the check fails before it reaches them, because no tree is built.
# expect: hclk at SS: skew
# expect: core_clk port register

# The flow of the 1.25 GHz grade marks some nets dont_touch (the scan_en tree, the nets into the Gray
# synchronizers), and the database refuses to rewire them, so this damaged copy drops the marks first.
foreach damage_net [$::block getNets] { $damage_net setDoNotTouch 0 }

# PORT REGISTERS
# The register behind sysref and the one in front of each dpd output, through port buffers and inverters
proc damage_register {net direction} {
    while {$net ne "NULL"} {
        set found ""
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { set found [$iterm getInst] }
        }
        if {$found eq "" || [$found findITerm CLK] ne "NULL"} { return $found }
        set net "NULL"
        foreach iterm [$found getITerms] {
            if {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

set damage_registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "sysref"} {
        lappend damage_registers [damage_register [$bterm getNet] in]
    } elseif {[string match dpd_* $name]} {
        lappend damage_registers [damage_register [$bterm getNet] out]
    }
}

# LATE CLOCK PINS
proc delay_clock_pin {register count} {
    set clock_pin [$register findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$register getLocation] x y
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    for {set step 0} {$step < $count} {incr step} {
        set buffer [odb::dbInst_create $::block $master clock_damage_buffer_[$register getId]_$step]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block clock_damage_net_[$register getId]_$step]
        [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
}

# Two buffers in front of every port register. They move together, so their spread about their own mean
# stays as built and only the distance to the mean of all flops shows the fault.
foreach register [lsort -unique $damage_registers] { delay_clock_pin $register 2 }

# Eight buffers in front of the hclk register of one hrdata output, for the skew
delay_clock_pin [damage_register [[$block findBTerm "hrdata\[0\]"] getNet] out] 8
