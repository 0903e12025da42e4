# BUFFER TREE OF A STATIC ENABLE
# Both modes hold scan_en by case analysis, so no repair sees the slews on its net, and the timer takes each
# buffer's input as ideal. The tree is therefore built here from the net's loads as they stand, of buffers
# only, and kept from every later repair. Its slews are read with the enable free.
source [file join [file dirname [info script]] timing.tcl]

# Centre of an instance terminal in dbu
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most LIMIT items {x y payload}, as few as that allows and of about equal size: the items are cut
# across the longer side of their bounding box, in proportion to the groups that each side is to hold, until
# every group fits.
proc split_groups {items limit} {
    set count [llength $items]
    set groups [expr {($count + $limit - 1) / $limit}]
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set first_groups [expr {$groups / 2}]
    set cut [expr {($count * $first_groups + $groups / 2) / $groups}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_groups [lrange $sorted $cut end] $limit]
}

# Every input pin of the tree below a net, through the tree's buffers, with each pin's worst slew. The
# enable port is freed from case analysis for the reading and the constraints are read again after it.
proc enable_tree_slews {port nets} {
    unset_case_analysis [get_ports $port]
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin [pin_name $iterm]]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            incr count
            if {$slew > $worst} { set worst $slew; set worst_pin [pin_name $iterm] }
        }
    }
    read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_$::flow_mode.sdc
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    list $count $worst $worst_pin
}

# Cells that belong to the tree: the masters that the settings name, all with input A and output Y
proc enable_tree_cell {master} {
    foreach pattern $::scan_enable_tree_cells {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# The nets of the tree: the port buffer's output net and every net below it through the tree's cells.
proc enable_tree_nets {port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set nets {}
    foreach iterm [$port_net getITerms] {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![enable_tree_cell $master]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $nets
}

# Buffers, inverter pairs and the other cells of the tree that timing-driven placement put below the port buffer
# are taken out first, so that every load hangs on the port buffer's net again. A load behind an odd number of
# inverters stops it.
proc flatten_enable_net {root_net} {
    set block [ord::get_db_block]
    set nets [list [list $root_net 0]]
    set cells {}
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [$inst findITerm Y]
            if {[enable_tree_cell $master] && $output ne "NULL" && ![$inst isDoNotTouch]} {
                lappend cells $inst
                if {[$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$parity ^ [string match INV* $master]}]]
                }
            } else {
                if {$parity} { error "tree: [pin_name $iterm] sees the enable inverted" }
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root_net} { $iterm disconnect; $iterm connect $root_net }
    }
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach item [lrange $nets 1 end] { odb::dbNet_destroy [lindex $item 0] }
    puts "tree: [llength $cells] buffers and inverters taken out, [llength $sinks] loads on [$root_net getName]"
}

# Builds the tree below the port buffer of PORT, level by level from the loads up, and marks its buffers and
# nets dont_touch.
proc build_enable_tree {port} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port] getNet]
    set port_iterms [$port_net getITerms]
    if {[llength $port_iterms] != 1} { error "tree: $port must drive its port buffer alone" }
    set root [[[lindex $port_iterms 0] getInst] findITerm Y]
    set root_net [$root getNet]
    flatten_enable_net $root_net

    set loads {}
    foreach iterm [$root_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    set sink_count [llength $loads]
    set level 0
    set buffers {}
    set limit $::scan_enable_leaf_fanout
    set cell $::scan_enable_leaf_buffer
    while {[llength $loads] > $::scan_enable_branch_fanout} {
        set items [lmap iterm $loads { concat [iterm_centre $iterm] [list $iterm] }]
        set next {}
        set index 0
        foreach group [split_groups $items $limit] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]) / $dbu}]
            set pins [lmap item $group { sta::find_pin [pin_name [lindex $item 2]] }]
            set name ${port}_tree_${level}_$index
            set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name $name]
            set inst [$block findInst [get_full_name $buffer]]
            lappend buffers $inst
            lappend next [$inst findITerm A]
            incr index
        }
        puts "tree: $port level $level, $index $cell for [llength $loads] loads"
        set loads $next
        set limit $::scan_enable_branch_fanout
        set cell $::scan_enable_branch_buffer
        incr level
    }
    puts "tree: $port port buffer drives [llength $loads]"

    set nets [enable_tree_nets $port]
    foreach inst $buffers { $inst setDoNotTouch 1 }
    foreach net $nets { $net setDoNotTouch 1 }
    puts "tree: $port $sink_count loads, [llength $buffers] buffers in $level levels, [llength $nets] nets kept from repair"
}

# Worst slew of the tree at SS on the session's parasitics, against a limit in ps.
proc check_enable_tree {port limit label} {
    lassign [enable_tree_slews $port [enable_tree_nets $port]] count worst pin
    puts [format "tree: %s %s, %d pins, worst slew %.1f ps at %s (target %s)" $port $label $count $worst $pin $limit]
    if {$worst > $limit} { error "tree: $port slew $worst ps over $limit ps $label" }
}
