source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CHECK_CORNER)

# LIBRARIES
# One corner a session, so that no clock arrival mixes two corners. The memories have a typical view only.
set vt_names {R RVT L LVT SL SLVT}
read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
    read_lef $platform_dir/lef/$memory.lef
}
foreach vt $vt_flavours {
    set tag [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach memory $memory_masters {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# DESIGN
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }
read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_func.sdc
source $platform_dir/setRC.tcl

source [file join [file dirname [info script]] check_common.tcl]

# PARASITICS
set parasitics [load_parasitics clock_targets_$corner]
set_propagated_clock [all_clocks]

# SINKS
# Register clock pins and every memory clock pin, which includes the regfiles' write clocks.
set sinks {}
set flops {}
foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock] $pin
        if {[get_property [$pin instance] ref_name] ni $memory_masters} { dict lappend flops [get_name $clock] $pin }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
        foreach clock [get_property $pin clocks] { dict lappend sinks [get_name $clock] $pin }
    }
}

# A clock has no tree while any of its sinks hangs on the clock port's own net.
proc on_port_net {port pins} {
    set port_pins [get_pins -of_objects [get_nets -of_objects [get_ports $port]]]
    set names [lmap pin $port_pins { get_full_name $pin }]
    foreach pin $pins {
        if {[get_full_name $pin] in $names} { return 1 }
    }
    return 0
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# INSERTION AND SKEW
# Both are read from late arrivals at the rising edge, derates included. The difference of early and late
# derates between branches belongs to the timing check and is left out of the skew.
set insertion_limit 350.0
set skew_limit 80.0
say [format "%-10s %-6s %6s %13s %13s %8s  %s" clock corner sinks earliest_ps insertion_ps skew_ps result]
foreach clock $::env(CHECK_CLOCKS) {
    if {![dict exists $sinks $clock]} {
        say [format "%-10s %-6s %6d %13s %13s %8s  %s" $clock $corner 0 - - - "no sinks"]
        fail "$clock reaches no sink"
        continue
    }
    set pins [dict get $sinks $clock]
    if {[on_port_net $clock $pins]} {
        say [format "%-10s %-6s %6d %13s %13s %8s  %s" $clock $corner [llength $pins] - - - "no tree built"]
        fail "$clock has no tree built"
        continue
    }
    set arrivals [lmap pin $pins { late_arrival $pin }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set insertion [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$insertion - $earliest}]
    set misses {}
    if {$insertion > $insertion_limit} { lappend misses [format "insertion %.0f ps" $insertion] }
    if {$skew > $skew_limit} { lappend misses [format "skew %.0f ps" $skew] }
    foreach miss $misses { fail "$clock at $corner: $miss" }
    say [format "%-10s %-6s %6d %13.1f %13.1f %8.1f  %s" $clock $corner [llength $pins] $earliest $insertion $skew \
        [expr {[llength $misses] ? [join $misses {, }] : "ok"}]]
}

# PORT REGISTERS
# The register behind sysref and those in front of the dpd outputs, found through any port buffers and
# inverters. The port budgets count from a register at the mean arrival of every core_clk flop, so each
# port register must lie within 30 ps of that mean. The port registers' own mean would hide a shift common
# to all of them. Arrivals are midway between early and late, as for that register, so the derates cancel,
# and the memories are left out of the mean.
proc next_register {net direction} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set found ""
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { set found $iterm }
        }
        if {$found eq ""} { return "" }
        set inst [$found getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        set net ""
        foreach iterm [$inst getITerms] {
            if {$direction eq "in" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

proc middle_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set port_limit 30.0
set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq "sysref"} {
        set register [next_register [$bterm getNet] in]
    } elseif {[string match dpd_* $name]} {
        set register [next_register [$bterm getNet] out]
    } else {
        continue
    }
    if {$register eq ""} { fail "no register found at port $name"; continue }
    dict set registers [$register getName] $register
}
if {[dict size $registers] != 131} { fail "found [dict size $registers] core_clk port registers, expected 131" }
if {[dict exists $sinks core_clk] && ![on_port_net core_clk [dict get $sinks core_clk]] && [dict size $registers] > 0} {
    set core_flops [dict get $flops core_clk]
    set values [lmap pin $core_flops { middle_arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst ""
    set deviation 0.0
    dict for {name register} $registers {
        set offset [expr {[middle_arrival [get_pins "$name/CLK"]] - $mean}]
        if {abs($offset) >= abs($deviation)} {
            set deviation $offset
            set worst [string map {\\ {}} $name]
        }
    }
    set result ok
    if {abs($deviation) > $port_limit} {
        set result [format "%+.1f ps from the mean" $deviation]
        fail "core_clk port register $worst at $corner: $result"
    }
    say [format "\n%-10s %-6s %9s %6s %8s %13s  %-40s %s" "port regs" corner registers flops mean_ps deviation_ps worst result]
    say [format "%-10s %-6s %9d %6d %8.1f %+13.1f  %-40s %s" core_clk $corner [dict size $registers] [llength $core_flops] \
        $mean $deviation $worst $result]
}

finish "clock targets at $corner ($parasitics parasitics)" \
    "insertion at most $insertion_limit ps, skew at most $skew_limit ps, port registers within $port_limit ps of the mean of all core_clk flops"
