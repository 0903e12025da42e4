source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(FLOW_THREADS)
set prefix $::env(LEAF_PREFIX)
set sizes $::env(LEAF_SIZES)

# DESIGN
source [file join [file dirname [info script]] check_common.tcl]
load_libraries TT
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_func.sdc
source $platform_dir/setRC.tcl
set parasitics [load_parasitics leaf_slew]
set_propagated_clock [all_clocks]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc worst_sink_slew {net} {
    set worst 0
    set worst_pin ""
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal] || ![regexp {^S?DFF|^SDF} [$master getName]]} continue
        set slew [get_property [get_pins [$term getName]] slew_max]
        if {$slew > $worst} { set worst $slew; set worst_pin [$term getName] }
    }
    list $worst $worst_pin
}

# LEAVES
# Each leaf of the prefix against the base leaf that it copied: its cell, its flops, the spread of those flops,
# the routed length of its net and the worst slew at a flop at TT, then the same leaf with each other size.
set report [open $::env(CHECK_REPORT) w]
puts $report "parasitics $parasitics, TT"
puts $report [format "%-26s %-20s %5s %9s %9s %9s %9s  %s" leaf cell flops box_um far_um wire_um slew_ps worst_pin]
foreach inst [$block getInsts] {
    if {![string match ${prefix}_clock_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    lassign [centre $inst] x y
    set far 0
    set xs {}
    set ys {}
    set flops 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        incr flops
        lassign [centre [$term getInst]] sx sy
        lappend xs $sx
        lappend ys $sy
        set far [expr {max($far, abs($sx - $x) + abs($sy - $y))}]
    }
    set box [format "%.1fx%.1f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set wire 0
    if {[$net getWire] ne "NULL"} { set wire [expr {[[$net getWire] getLength] / 1000.0}] }
    set master [[$inst getMaster] getName]
    lassign [worst_sink_slew $net] slew pin
    puts $report [format "%-26s %-20s %5d %9s %9.1f %9.1f %9.1f  %s" [$inst getName] $master $flops $box $far $wire $slew $pin]
    foreach size $sizes {
        set other ${size}_ASAP7_75t_R
        if {$other eq $master} continue
        replace_cell [get_cells [$inst getName]] $other
        lassign [worst_sink_slew $net] slew pin
        puts $report [format "%-26s %-20s %5s %9s %9s %9s %9.1f  %s" "" $other "" "" "" "" $slew $pin]
    }
    replace_cell [get_cells [$inst getName]] $master
}

# BASE LEAVES
# The worst slew at a flop below any other clock net, for comparison.
set worst 0
set worst_pin ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ${prefix}_* [[$driver getInst] getName]]} continue
    lassign [worst_sink_slew $net] slew pin
    if {$slew > $worst} { set worst $slew; set worst_pin $pin }
}
puts $report [format "worst slew below a base leaf at TT: %.1f ps at %s" $worst $worst_pin]
close $report
