# A damaged copy of the layout netlist for scripts/scan_shift.tcl, which must report each fault.
# expect: chain 9 is broken
# expect: chain 12 comes out inverted

# The flow of the 1.25 GHz grade marks some nets dont_touch (the scan_en tree, the nets into the Gray
# synchronizers), and the database refuses to rewire them, so this damaged copy drops the marks first.
foreach damage_net [$::block getNets] { $damage_net setDoNotTouch 0 }

# The next flop of a chain, through any buffers and inverters that repair put on the scan path
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
            set inputs 0
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} { incr inputs }
            }
            if {$inputs != 1} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    error "scan path ends at [$net getName]"
}

# Chain 9 cut at its 200th flop
set net [[$block findBTerm "scan_in\[9\]"] getNet]
for {set step 0} {$step < 200} {incr step} {
    set flop [next_scan_flop $net]
    set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect

# Chain 12 inverted at its output
set port [$block findBTerm "scan_out\[12\]"]
set old [$port getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_damage_inverter]
set new [odb::dbNet_create $block scan_damage_net]
$port disconnect
$port connect $new
[$inverter findITerm A] connect $old
[$inverter findITerm Y] connect $new
