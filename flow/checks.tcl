source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
foreach query $unmatched_queries { lappend failures "constraint matches nothing: $query" }

# UNCONSTRAINED ENDPOINTS
# The timer also lists endpoints that only a set_max_delay from an unclocked port reaches. Those are
# bounded, so an endpoint fails here only if no constrained path ends on it.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listing 0
foreach line [split $text \n] {
    if {[string match "*unconstrained endpoints*" $line]} { set listing 1; continue }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} { set listing 0; continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
    set bounded 0
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {![$path is_unconstrained]} { set bounded 1 }
    }
    if {!$bounded} { lappend failures "unconstrained endpoint: $name" }
}

# MACROS
# Each memory is fixed, lies in the core on the site grid, overlaps no other memory and is turned only as
# the floorplan allows.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set memories [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $memories {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "memory not fixed: $name" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "memory outside the core: $name"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} { lappend failures "memory off the site grid: $name" }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "memory turned [$inst getOrient]: $name" }
    foreach other $memories {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {max([$box xMin], [$next xMin]) < min([$box xMax], [$next xMax])
            && max([$box yMin], [$next yMin]) < min([$box yMax], [$next yMax])} {
            lappend failures "memories overlap: $name and [$other getName]"
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend failures "supply pin not on $expected: [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
# Cells are not yet legal after global placement, so the grid is checked as built at the floorplan, with the
# memories' supply pins on it.
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning } message]} { lappend failures "power grid $net: $message" }
}

# VERDICT
foreach failure $failures { puts "check: $failure" }
if {[llength $failures]} { error "[llength $failures] check(s) failed in mode $flow_mode" }
puts "check: mode $flow_mode passed"
