set ::block_views 1
source [file join [file dirname [info script]] setup.tcl]
read_spef $::env(FLOW_SPEF)
set corner [lindex $corner_names 0]
set top $::env(FLOW_TOP)

# TIMING VIEW
set lib_file $::env(VIEWS_DIR)/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file

# OUTPUT ARC DERATES
# The model carries the derates in its setup and hold checks but leaves its clock-to-output arcs at their
# nominal delay, which read 27 ps early at SS on the DPD outputs. Those tables are scaled here by the
# session's own derates, the late ones by the late derate and the early ones (marked by sdf_cond) by the
# early derate. Every output starts at a register, so one factor holds for the whole arc.
set sdc_file $::env(VIEWS_DIR)/derates_$corner.sdc
write_sdc $sdc_file
set in [open $sdc_file]
set constraints [read $in]
close $in
file delete $sdc_file
if {![regexp -line {^set_timing_derate -early (\S+)$} $constraints -> early_derate]
    || ![regexp -line {^set_timing_derate -late (\S+)$} $constraints -> late_derate]} {
    error "the cells and nets must share one early and one late derate to scale the output arcs"
}

proc scale_values {line factor} {
    if {![regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} { return $line }
    set scaled [lmap number [split $numbers ,] { format %.2f [expr {$number * $factor}] }]
    return "$head[join $scaled ,]$tail"
}

set in [open $lib_file]
set lines [split [read $in] "\n"]
close $in
set out [open $lib_file w]
set block {}
set scaled_arcs 0
foreach line $lines {
    if {![llength $block] && ![regexp {^\s*timing\(\) \{} $line]} { puts $out $line; continue }
    lappend block $line
    if {![regexp {^      \}$} $line]} continue
    set text [join $block "\n"]
    set block {}
    if {![regexp {timing_type : (rising_edge|falling_edge|combinational)} $text]} { puts $out $text; continue }
    set factor [expr {[string match "*sdf_cond*" $text] ? $early_derate : $late_derate}]
    set table ""
    foreach arc_line [split $text "\n"] {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $arc_line -> table]} {}
        if {$table in {cell_rise cell_fall}} { set arc_line [scale_values $arc_line $factor] }
        if {[regexp {^\s*\}$} $arc_line]} { set table "" }
        puts $out $arc_line
    }
    incr scaled_arcs
}
close $out
puts "views: $corner clock-to-output arcs scaled by $late_derate late and $early_derate early in $scaled_arcs timing groups"

# LAYOUT VIEW
# Every routing layer is used inside the block and M8 and M9 carry its grid, so the abstract blocks each
# layer in use over the whole die and leaves only the pins open.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$top.lef
}
