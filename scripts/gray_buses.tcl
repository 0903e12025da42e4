set env(FLOW_MODE) func
set env(FLOW_CORNERS) slow
source [file join [file dirname [info script]] .. flow setup.tcl]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }

source [file join [file dirname [info script]] check_common.tcl]

# PARASITICS
set parasitics [load_parasitics gray_buses]

# CLOCKS
# Clocks are propagated once every clock has a tree, which is the case when no register or memory clock pin
# hangs on a clock port's own net.
set trees 1
foreach port $::env(CHECK_CLOCKS) {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0
            && ([get_property $pin is_register_clock] || [get_property [get_property $pin instance] is_macro])} {
            set trees 0
        }
    }
}
if {$trees} { set_propagated_clock [all_clocks] }

# BUSES
# Sinks are the first stages of the Gray synchronizers. Each is traced back through single-input cells to its
# source, which must be the Gray register of the same bit in the same buffer.
proc trace_source {pin} {
    set cells {}
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return [list $inst $cells] }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        lappend cells [[$inst getMaster] getName]
        set net [[lindex $inputs 0] getNet]
    }
    return [list "" $cells]
}

set buses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*)\.u_(wr|rd)_gray_sync\.stage1\\?\[(\d+)\\?\]} $name -> buffer side bit]} continue
    lassign [trace_source [$inst findITerm D]] source cells
    set bus "[string map {\\ {}} $buffer].${side}_gray"
    set expected "$bus\[$bit\]"
    if {$source eq "" || [string first $expected [string map {\\ {}} [$source getName]]] != 0} {
        fail "bit $bit of $bus is not driven by its Gray register"
        continue
    }
    dict lappend buses $bus [list $bit $source $inst $cells]
}

# ARRIVALS
# Arrivals count from the launching clock edge at its port, so the source clock insertion is included. The
# spread is taken pessimistically, as the latest late arrival less the earliest early one.
set spread_limit 200.0
set delay_limit 850.0
say [format "%-34s %-10s %-10s %4s %9s %9s %9s %7s  %s" bus from to bits early_ps late_ps spread_ps buffers result]
foreach bus [lsort [dict keys $buses]] {
    set bits [dict get $buses $bus]
    set early {}
    set late {}
    set buffers 0
    foreach entry $bits {
        lassign $entry bit source sink cells
        set pin [get_pins "[$sink getName]/D"]
        lappend early [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
        lappend late [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
        # Synthesis restores the polarity of the flop's QN with one inverter. Every other cell is a buffer.
        set inverters [llength [lsearch -all -glob $cells INV*]]
        incr buffers [expr {[llength $cells] - ($inverters % 2)}]
    }
    set earliest [tcl::mathfunc::min {*}$early]
    set latest [tcl::mathfunc::max {*}$late]
    set spread [expr {$latest - $earliest}]
    set from [get_name [get_property [get_pins "[[lindex $bits 0 1] getName]/CLK"] clocks]]
    set to [get_name [get_property [get_pins "[[lindex $bits 0 2] getName]/CLK"] clocks]]
    set misses {}
    if {[llength $bits] != 4} { lappend misses "[llength $bits] bits" }
    if {$spread > $spread_limit} { lappend misses [format "spread %.0f ps" $spread] }
    if {$latest > $delay_limit} { lappend misses [format "delay %.0f ps" $latest] }
    if {$buffers > 0} { lappend misses [expr {$buffers == 1 ? "1 buffer" : "$buffers buffers"}] }
    foreach miss $misses { fail "$bus: $miss" }
    say [format "%-34s %-10s %-10s %4d %9.1f %9.1f %9.1f %7d  %s" $bus $from $to [llength $bits] $earliest $latest \
        $spread $buffers [expr {[llength $misses] ? [join $misses {, }] : "ok"}]]
}
if {[dict size $buses] != 8} { fail "found [dict size $buses] Gray buses, expected 8" }

set basis [expr {$trees ? "propagated clocks" : "ideal clocks (preview)"}]
set basis "$basis, $parasitics parasitics, SS with derates"
finish "Gray buses ($basis)" "spread at most $spread_limit ps, delay at most $delay_limit ps, no buffers"
