# A damaged copy of the hand-off views for scripts/check_views.tcl, which must report every fault.
# expect: pin sysref moved
# expect: sysref hold at SS
# expect: sysref hold at FF
# expect: sysref hold at TT
# expect: pin sysref differs between the abstract and the GDS
# expect: func at SS: port without an input delay: sysref
# expect: func at FF: port without an input delay: sysref
# expect: view shanxi_rlm.lef differs from its manifest entry
# expect: func at SS: unclocked register pin:
# expect: func at FF: unclocked register pin:

set views $::env(VIEWS_DIR)
set damaged $::env(DAMAGE_DIR)

proc read_file {name} {
    set in [open $name]
    set text [read $in]
    close $in
    return $text
}

proc write_file {name text} {
    set out [open $name w]
    puts -nonewline $out $text
    close $out
}

# The large views are linked and the rest copied
foreach file [glob -type f $views/*] {
    set name [file tail $file]
    if {[file extension $name] in {.gds .spef}} {
        file link -symbolic $damaged/$name [file normalize $file]
    } else {
        file copy $file $damaged/$name
    }
}

# sysref moved by four M4 tracks in the abstract
set lef [read_file $damaged/shanxi_rlm.lef]
set start [string first "PIN sysref\n" $lef]
if {$start < 0 || ![regexp -indices -start $start {RECT\s+(\S+ \S+ \S+ \S+) ;} $lef -> span]} { error "no sysref pin in the abstract" }
lassign [string range $lef {*}$span] x1 y1 x2 y2
set lef [string replace $lef {*}$span [format "%s %.3f %s %.3f" $x1 [expr {$y1 + 0.192}] $x2 [expr {$y2 + 0.192}]]]
write_file $damaged/shanxi_rlm.lef $lef

# The hold check of sysref made a quarter longer in every timing view
foreach corner {slow typical fast} {
    set text [read_file $damaged/shanxi_rlm_$corner.lib]
    set start [string first {pin("sysref")} $text]
    set at [string first "timing_type : hold_rising" $text $start]
    set end [string first "\n      \}" $text $at]
    if {$start < 0 || $at < 0 || $end < 0} { error "no sysref hold arc in the $corner view" }
    set arc [string range $text $at $end]
    set scaled [regsub -all {[-0-9.]+(?=[,"])} $arc {[expr {\0 * 1.25}]}]
    set scaled [subst -nobackslashes -novariables $scaled]
    write_file $damaged/shanxi_rlm_$corner.lib [string replace $text $at $end $scaled]
}

# The setup budget of sysref left out of the functional constraints
set text [read_file $damaged/shanxi_rlm_func.sdc]
set kept [lmap line [split $text "\n"] { if {[regexp {^set_input_delay .* -max \S+ \[get_ports sysref\]$} $line]} continue; set line }]
if {[llength $kept] != [llength [split $text "\n"]] - 1} { error "no sysref setup budget in the functional constraints" }
write_file $damaged/shanxi_rlm_func.sdc [join $kept "\n"]
# The clock pin of the netlist's first scan flop that is not a spare tied low
set text [read_file $damaged/shanxi_rlm.v]
set clock {}
foreach {match name} [regexp -all -indices -inline {SDFHx\d_ASAP7_75t_\w+ (\S+)\s+\(} $text] {
    if {[string match spare_* [string range $text {*}$name]]} continue
    set start [string first ".CLK(" $text [lindex $match 1]]
    set clock [list [expr {$start + 5}] [expr {[string first ")" $text $start] - 1}]]
    break
}
if {![llength $clock]} { error "no scan flop in the netlist" }
write_file $damaged/shanxi_rlm.v [string replace $text {*}$clock "1'b0"]

puts "damaged views in $damaged"
