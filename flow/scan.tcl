# SCAN TWINS
proc scan_twin {master} {
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} { return "" }
    if {![dict exists $::scan_twins $flop]} { return "" }
    return [[ord::get_db] findMaster [dict get $::scan_twins $flop]_ASAP7_75t_$vt]
}

# Each flop with a scan twin is rebuilt under its own name as the twin. SE goes to scan_en and SI to the
# flop's own D net, which keeps the function until the chains are stitched after placement.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
        [$scan_flop findITerm SE] connect $scan_enable
        [$scan_flop findITerm SI] connect [dict get $nets D]
        incr count
    }
    global_connect
    puts "scan: $count flops swapped for scan flops"
}

# CLOCK DOMAINS
# The clock port behind a pin, traced back through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm A] }
        if {$clock_pin eq "NULL"} { return "" }
        set net [$clock_pin getNet]
    }
    return ""
}

# CHAINS
# Chains are stitched per clock domain and never mix domains. Each domain gets chains in proportion to its
# flops, at most scan_chain_limit a chain. A synchronizer first stage is followed by its own second stage,
# so a chain never ends on a first stage and the first stage drives no other flop. Within a domain the
# flops are cut into strips from west to east, and each chain runs north up the west half of its strip
# and back south down the east half.
proc stitch_scan_chains {report_file} {
    set block [ord::get_db_block]

    set domains {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        set port [clock_port [$inst findITerm CLK]]
        if {$port eq ""} { error "scan: no clock port found for [$inst getName]" }
        dict lappend domains $port $inst
        dict set scan_flops $inst $port
    }

    # Synchronizer first stages and the second stages that follow them
    set followers {}
    dict for {inst port} $scan_flops {
        set name [$inst getName]
        if {![string match $::sync_first_stage $name]} continue
        set follower [$block findInst [string map {stage1 stage2} $name]]
        if {$follower eq "NULL" || ![dict exists $scan_flops $follower]} {
            error "scan: no second stage found for $name"
        }
        dict set followers $inst $follower
    }
    set followed [dict values $followers]

    # Chains per domain
    set total 0
    set chains {}
    dict for {port flops} $domains {
        set need [expr {int(ceil(double([llength $flops]) / $::scan_chain_limit))}]
        dict set chains $port $need
        incr total $need
    }
    if {$total > $::scan_chain_count} {
        error "scan: $total chains needed for [dict size $domains] domains, only $::scan_chain_count ports"
    }
    while {$total < $::scan_chain_count} {
        set widest ""
        set widest_length 0
        dict for {port count} $chains {
            set length [expr {double([llength [dict get $domains $port]]) / $count}]
            if {$length > $widest_length} { set widest $port; set widest_length $length }
        }
        dict incr chains $widest
        incr total
    }

    # Order within each domain
    set chain_index 0
    set report [open $report_file w]
    foreach port [lsort [dict keys $domains]] {
        set units {}
        foreach inst [dict get $domains $port] {
            if {$inst in $followed} continue
            set members [list $inst]
            if {[dict exists $followers $inst]} { lappend members [dict get $followers $inst] }
            lappend units [list {*}[$inst getLocation] $members]
        }
        set count [dict get $chains $port]
        set target [expr {int(ceil(double([llength [dict get $domains $port]]) / $count))}]
        set strips {}
        set strip {}
        set length 0
        foreach unit [lsort -integer -index 0 $units] {
            set size [llength [lindex $unit 2]]
            if {$length + $size > $target && [llength $strips] < $count - 1} {
                lappend strips $strip
                set strip {}
                set length 0
            }
            lappend strip $unit
            incr length $size
        }
        lappend strips $strip

        foreach members $strips {
            set half [expr {[llength $members] / 2}]
            set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
            set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
            set order {}
            foreach unit [concat $north $south] { lappend order {*}[lindex $unit 2] }
            if {[llength $order] > $::scan_chain_limit} {
                error "scan: chain $chain_index would hold [llength $order] flops"
            }
            connect_chain $block $chain_index $order
            puts $report "chain $chain_index $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
            incr chain_index
        }
    }
    close $report
    puts "scan: [dict size $scan_flops] flops in $chain_index chains"
}

proc connect_chain {block index order} {
    # Scan input
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $input connect $net
    }
    set previous $net
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set output_pin [$inst findITerm QN]
        set previous [$output_pin getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output_pin connect $previous
        }
    }

    # Scan output: the tie cell that held the port low goes
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIELO* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
        }
        $output disconnect
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    $output connect $previous
}
