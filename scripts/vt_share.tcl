source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] check_common.tcl]

# COUNTS
# Taps, fill and decap cells carry no logic and are left out of the shares. Taps still count as area.
set counts {RVT 0 LVT 0 SLVT 0}
set flavours {R RVT L LVT SL SLVT}
set cell_area 0.0
set macro_area 0.0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts [dict get $flavours $flavour]
    } else {
        dict incr others $name
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

# SHARES
set slvt_limit 0.25
say [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    say [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
say [format "%-8s %8d" total $total]

# UTILIZATION
# Standard cells and memories over the core, against the plan's starting point.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
say [format "\ncells %.1f um2, memories %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
say [format "utilization %.1f%%, %+.1f points from the planned %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($utilization - $core_utilization)}] [expr {100 * $core_utilization}]]

if {$total == 0} { fail "no standard cells found" }
if {[dict size $others] > 0} { fail "cells of no known flavour: [dict keys $others]" }
set share [format "SLVT is %.1f%% of the cells, limit %.0f%%" [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}] \
    [expr {100 * $slvt_limit}]]
if {[dict get $counts SLVT] > $slvt_limit * $total} { fail $share }
finish "Vt share" $share
