set script_dir [file dirname [info script]]
set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
set out_dir $::env(CHECK_OUT)
set top shanxi_rlm
file mkdir $out_dir

# PORT GROUPS
# Each group is timed from its inputs or to its outputs, in the functional mode that the timing views model.
set port_groups {
    lane_data0  in  {lane_data0[*]}
    lane_data1  in  {lane_data1[*]}
    lane_data2  in  {lane_data2[*]}
    lane_data3  in  {lane_data3[*]}
    lane_resets in  {lane_rst_n*}
    sysref      in  {sysref}
    dpd_stream  out {dpd_valid dpd_mb_start dpd_data[*]}
    core_reset  in  {core_rst_n}
    ahb_inputs  in  {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}
    ahb_outputs out {hreadyout hresp hrdata[*] irq}
    scan_in     in  {scan_in[*]}
    scan_out    out {scan_out[*]}
}

# The reset and scan ports of the functional mode are bounded by set_max_delay -ignore_clock_latency. A timing
# model has no such arc: it keeps a setup check against the clock with the insertion delay counted into it, so
# its slack on these groups is not comparable to the layout's, and the top must bound those ports itself.
set allowances {
    lane_resets "bounded by set_max_delay, which the model carries as a setup check against the lane and core clocks"
    core_reset  "bounded by set_max_delay, which the model carries as a setup check against the core and lane clocks"
    scan_in     "bounded by set_max_delay in the functional mode, which the model carries as a setup check"
    scan_out    "bounded by set_max_delay in the functional mode, which the model carries as a clock-to-output arc"
}
set tolerance 5.0                           ;# ps, model against layout
set handoff_tolerance 0.5                   ;# ps, hand-off constraints against the block's own

proc save {name value} {
    set stream [open $::out_dir/$name.tcl w]
    puts $stream [list set result $value]
    close $stream
}

proc load {name} {
    set file $::out_dir/$name.tcl
    if {![file exists $file]} { return "" }
    source $file
    return $result
}

# Worst slack of the paths from or to a group of ports, in ps, or "none" if no constrained path runs there.
proc group_slack {direction patterns delay} {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { return none }
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {[$path is_unconstrained]} continue
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Worst setup and hold slack by capture clock, over every endpoint.
proc clock_slacks {} {
    set worst {}
    foreach {check delay} {setup max hold min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$path is_unconstrained]} continue
            set clock [$path target_clk]
            set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
            set slack [sta::time_sta_ui [$path slack]]
            if {![dict exists $worst $name $check] || $slack < [dict get $worst $name $check]} {
                dict set worst $name $check $slack
            }
        }
    }
    return $worst
}

# Early and late arrival of a rising clock edge at a pin, in ps.
proc edge_arrivals {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising edge of $clock at [get_full_name $pin]"
    }
    list $early $late
}

switch $step {

    pins {
        # LAYOUT AND ABSTRACT
        # The abstract is read as a master beside the final DEF, and both are compared in the DEF's coordinates.
        source $script_dir/../flow/settings.tcl
        read_lef $tech_lef
        foreach vt $vt_flavours { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
        foreach memory $memory_masters { read_lef $platform_dir/lef/$memory.lef }
        read_def $::env(CHECK_DEF)
        set block [ord::get_db_block]
        read_lef -library $views/$top.lef
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} { save pins [dict create faults [list "no macro $top in the abstract"]]; exit 1 }
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set x0 [$die xMin]
        set y0 [$die yMin]
        set faults {}
        set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
        set lef_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            lappend faults [format "abstract size %.3f x %.3f um against the die %.3f x %.3f um" {*}$lef_size {*}$die_size]
        }

        # Side of a pin shape: the die edge that it touches, or inside for a strap over the block.
        proc side {layer xl yl xh yh} {
            set die [$::block getDieArea]
            set sides {}
            if {$xl == [$die xMin]} { lappend sides west }
            if {$xh == [$die xMax]} { lappend sides east }
            if {$yl == [$die yMin]} { lappend sides south }
            if {$yh == [$die yMax]} { lappend sides north }
            expr {[llength $sides] ? [join $sides +] : "inside"}
        }
        proc describe {shape} {
            lassign $shape layer xl yl xh yh
            format "%s %s (%.3f, %.3f)" $layer [side {*}$shape] [expr {double($xl) / $::dbu}] [expr {double($yl) / $::dbu}]
        }

        set layout_pins {}
        foreach bterm [$block getBTerms] {
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
        }
        set abstract_pins {}
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                        [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
                }
            }
            dict set abstract_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
        }

        # PINS
        set sides {}
        dict for {name pin} $layout_pins {
            lassign $pin type direction shapes
            foreach shape $shapes { dict incr sides "[expr {$type in {POWER GROUND} ? {supply} : {signal}}] [lindex $shape 0] [side {*}$shape]" }
            if {![dict exists $abstract_pins $name]} { lappend faults "pin $name is missing from the abstract"; continue }
            lassign [dict get $abstract_pins $name] abstract_type abstract_direction abstract_shapes
            if {$abstract_type ne $type || $abstract_direction ne $direction} {
                lappend faults "pin $name is $abstract_type $abstract_direction in the abstract and $type $direction in the DEF"
            }
            if {$abstract_shapes ne $shapes} {
                set moved [lindex [lmap shape $abstract_shapes { if {$shape in $shapes} continue; set shape }] 0]
                set held [lindex [lmap shape $shapes { if {$shape in $abstract_shapes} continue; set shape }] 0]
                lappend faults "pin $name moved: [llength $abstract_shapes] shapes in the abstract,\
                    [llength $shapes] in the DEF, first difference [describe $moved] against [describe $held]"
            }
        }
        dict for {name pin} $abstract_pins {
            if {![dict exists $layout_pins $name]} { lappend faults "pin $name of the abstract is not in the DEF" }
        }
        save pins [dict create die $die_size lef $lef_size count [dict size $layout_pins] \
            abstract_count [dict size $abstract_pins] sides $sides faults $faults]
    }

    flat {
        # FLAT LAYOUT
        # The block's own constraints are read after the extracted parasitics, so the budgets' reference
        # registers are chosen on the routed trees of the one corner loaded, as the sign-off reads them. The
        # setup script is therefore given an empty constraint file.
        set mode $::env(FLOW_MODE)
        set empty_dir $out_dir/empty_[pid]
        file mkdir $empty_dir
        close [open $empty_dir/${top}_$mode.sdc w]
        set sdc_dir $::env(FLOW_SDC_DIR)
        set ::env(FLOW_SDC_DIR) $empty_dir
        set ::env(FLOW_TREE) 0
        source $script_dir/../flow/setup.tcl
        file delete -force $empty_dir
        read_spef $::env(FLOW_SPEF)
        set ::clock_tree_built 1
        read_sdc $sdc_dir/${top}_$mode.sdc
        set_propagated_clock [all_clocks]
        set corner [dict get $corner_tags [lindex $corner_names 0]]

        set result [dict create clocks [clock_slacks]]

        # The port groups are read without clock reconvergence pessimism removal. A budget's reference register
        # shares the block's clock root with every port register, which the top's own registers never do, and
        # a timing model cannot carry that credit.
        if {$mode eq "func"} {
            sta::set_crpr_enabled 0
            foreach {group direction patterns} $port_groups {
                dict set result groups $group [dict create setup [group_slack $direction $patterns max] \
                    hold [group_slack $direction $patterns min]]
            }
            foreach clock [all_clocks] {
                set name [get_name $clock]
                set pin [lindex [at_mean_arrival $name] 3]
                dict set result references $name [edge_arrivals $pin $name]
            }
        }
        save flat_${mode}_$corner $result
    }

    model {
        # TIMING VIEW IN A WRAPPER
        # The Liberty cell stands alone in a wrapper with the block's ports. Clocks meet it at its pins, and each
        # budget is moved by the layout's arrival at its reference register: an input budget by the late arrival
        # for setup and the early one for hold, an output budget the other way round, as the layout reads them.
        source $script_dir/../flow/settings.tcl
        set corner_name [lindex $::env(FLOW_CORNERS) 0]
        set corner [dict get {slow SS fast FF typical TT} $corner_name]
        set flat [load flat_func_$corner]
        if {$flat eq ""} { error "no layout timing at $corner to place the budgets" }
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
        read_liberty $views/${top}_$corner_name.lib

        set wrapper $out_dir/wrapper_$corner.v
        set in [open $views/$top.v]
        set stream [open $wrapper w]
        puts $stream "module ${top}_wrapper ("
        set ports {}
        set declarations {}
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
                lappend ports $name
                lappend declarations "  $direction $range$name;"
            } elseif {[regexp {^\s*(wire|assign|endmodule)} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} {
                if {[llength $ports]} break
            }
        }
        close $in
        puts $stream "  [join $ports ",\n  "]);"
        puts $stream [join $declarations "\n"]
        puts $stream "  $top u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] ", "]);"
        puts $stream "endmodule"
        close $stream
        read_verilog $wrapper
        link_design ${top}_wrapper

        # HAND-OFF CONSTRAINTS ON THE WRAPPER
        # Queries inside the block and the derates, which the model already holds, are left out.
        set in [open $views/${top}_func.sdc]
        set lines [split [read $in] "\n"]
        close $in
        set sdc $out_dir/wrapper_$corner.sdc
        set stream [open $sdc w]
        foreach line $lines {
            if {[regexp {^#} $line] || [regexp {get_pins|get_cells|get_lib_cells|^set_timing_derate} $line]
                && ![regexp {reference_pin} $line]} continue
            if {[regexp {^(set_input_delay|set_output_delay) -clock (\S+) -reference_pin \[get_pins \{[^\}]+\}\] -(max|min) (\S+) (.*)$} \
                    $line -> command clock side delay ports]} {
                lassign [dict get $flat references $clock] early late
                if {$command eq "set_input_delay"} {
                    set delay [expr {$delay + ($side eq "max" ? $late : $early)}]
                } else {
                    set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
                }
                set line [format "%s -clock %s -%s %.3f %s" $command $clock $side $delay $ports]
            }
            puts $stream $line
        }
        close $stream
        read_sdc $sdc

        set result {}
        foreach {group direction patterns} $port_groups {
            dict set result $group [dict create setup [group_slack $direction $patterns max] hold [group_slack $direction $patterns min]]
        }
        save model_$corner $result
    }

    handoff {
        # HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS
        # A fresh session that reads only the views. The sign-off procedures are never sourced, so a hand-off
        # file that still needs them stops here.
        set mode $::env(FLOW_MODE)
        unset -nocomplain ::env(FLOW_DB)
        set ::env(FLOW_NETLIST) $views/$top.v
        set ::env(FLOW_SDC_DIR) $views
        source $script_dir/../flow/setup.tcl
        read_spef $views/$top.spef
        set corner [dict get $corner_tags [lindex $corner_names 0]]

        set problems {}
        foreach query $unmatched_queries { lappend problems "constraint matches nothing: $query" }
        if {[info commands at_mean_arrival] ne ""} { lappend problems "the hand-off constraints sourced the sign-off procedures" }

        # The reset and scan ports are bounded by set_max_delay alone, so a port without a delay counts only if
        # no constrained path starts or ends on it. The timer also lists endpoints that only a set_max_delay from
        # an unclocked port reaches, and inputs that nothing reads. Those carry no unbounded path, so an endpoint
        # counts only if no constrained path ends on it and it is not an unread input.
        with_output_to_variable text {
            check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -no_input_delay -no_output_delay
        }
        # Spare flops (spare_cNN_flop_N) have their clocks tied low by design, so an unclocked register pin
        # counts only if it is not the clock pin of a spare flop.
        set unread {}
        set spare_clocks 0
        set heading ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*$} $line]} continue
            if {![regexp {^\s} $line]} {
                set heading [string trim $line]
                if {![regexp {unconstrained endpoints|missing set_(input|output)_delay|unclocked register/latch pins} $heading]} {
                    lappend problems "check_setup: $heading"
                }
                continue
            }
            set name [string trim $line]
            if {[string match "*unclocked register/latch pins*" $heading]} {
                if {![regexp {^spare_c\d+_flop_\d+/CLK$} $name]} { lappend problems "unclocked register pin: $name" }
                incr spare_clocks
                continue
            }
            if {[regexp {missing set_(input|output)_delay} $heading -> direction]} {
                set side [expr {$direction eq "input" ? "-from" : "-to"}]
                set bounded 0
                foreach path [find_timing_paths $side [get_ports $name] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                    if {![$path is_unconstrained]} { set bounded 1 }
                }
                if {!$bounded} { lappend problems "port without [expr {$direction eq "input" ? "an" : "a"}] $direction delay: $name" }
                continue
            }
            if {![string match "*unconstrained endpoints*" $heading]} continue
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set pin [get_ports -quiet $name]
                if {[llength $pin] && [get_property $pin direction] eq "input"
                    && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]]} {
                    lappend unread $name
                    continue
                }
            }
            set bounded 0
            foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                if {![$path is_unconstrained]} { set bounded 1 }
            }
            if {!$bounded} { lappend problems "unconstrained endpoint: $name" }
        }
        save handoff_${mode}_$corner [dict create clocks [clock_slacks] problems $problems unread $unread spare_clocks $spare_clocks]
    }

    compare {
        source $script_dir/check_common.tcl

        # MANIFEST
        set manifest $views/MANIFEST
        if {![file exists $manifest]} {
            fail "no manifest in $views"
        } else {
            set count 0
            set in [open $manifest]
            foreach line [split [read $in] "\n"] {
                if {![regexp {^view (\S+) (\S+)$} $line -> digest name]} continue
                incr count
                if {![file exists $views/$name]} { fail "view $name is missing"; continue }
                if {[lindex [exec sha256sum $views/$name] 0] ne $digest} { fail "view $name differs from its manifest entry" }
            }
            close $in
            say "manifest: $count views listed, [lindex [split [exec grep ^commit $manifest] " "] 1]"
            if {$count == 0} { fail "the manifest lists no views" }
        }

        # ABSTRACT AGAINST THE DEF
        set pins [load pins]
        if {$pins eq ""} {
            fail "the abstract was not compared (see pins.log)"
        } else {
            say [format "\nabstract %.3f x %.3f um, die %.3f x %.3f um, %d pins in the DEF and %d in the abstract" \
                {*}[dict get $pins lef] {*}[dict get $pins die] [dict get $pins count] [dict get $pins abstract_count]]
            say [format "%-8s %-6s %-12s %7s" kind layer side shapes]
            dict for {key count} [dict get $pins sides] { say [format "%-8s %-6s %-12s %7d" {*}$key $count] }
            foreach fault [dict get $pins faults] { fail $fault }
        }

        # ABSTRACT AGAINST THE GDS
        set gds [load gds]
        if {$gds eq ""} {
            fail "the abstract was not compared with the GDS (see gds.log)"
        } else {
            say [format "GDS outline %s um, abstract %s um, %d pins with %d labels in the GDS and %d in the abstract" \
                [join [dict get $gds outline] " x "] [join [dict get $gds abstract] " x "] [dict get $gds pins] \
                [dict get $gds labels] [dict get $gds abstract_pins]]
            say "pin shapes in the GDS: [join [lmap {layer count} [dict get $gds layers] { format "%d on %s" $count $layer }] {, }]"
            foreach fault [dict get $gds faults] { fail $fault }
        }

        # TIMING VIEWS AGAINST THE LAYOUT
        say "\ntiming views against the layout, worst slack in ps (allowance marked a)"
        say [format "%-12s %-6s %-3s %9s %9s %8s  %s" group check at layout model diff verdict]
        set allowed {}
        foreach corner {SS FF TT} {
            set flat [load flat_func_$corner]
            set model [load model_$corner]
            if {$flat eq "" || $model eq ""} { fail "timing view at $corner not compared (see its logs)"; continue }
            foreach {group direction patterns} $port_groups {
                foreach check {setup hold} {
                    set layout [dict get $flat groups $group $check]
                    set view [dict get $model $group $check]
                    if {$layout eq "none" && $view eq "none"} {
                        say [format "%-12s %-6s %-3s %9s %9s %8s  %s" $group $check $corner - - - "no path"]
                        continue
                    }
                    if {$layout eq "none" || $view eq "none"} {
                        set verdict FAIL
                        set difference -
                    } else {
                        set difference [format %.1f [expr {$view - $layout}]]
                        set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
                    }
                    if {$verdict eq "FAIL" && [dict exists $allowances $group]} {
                        set verdict a
                        dict set allowed $group [dict get $allowances $group]
                    }
                    set show [lmap value [list $layout $view] { expr {$value eq "none" ? "-" : [format %.1f $value]} }]
                    say [format "%-12s %-6s %-3s %9s %9s %8s  %s" $group $check $corner {*}$show $difference $verdict]
                    if {$verdict eq "FAIL"} {
                        fail "$group $check at $corner: model [lindex $show 1] ps against layout [lindex $show 0] ps"
                    }
                }
            }
        }
        dict for {group reason} $allowed { say "allowance $group: $reason" }

        # HAND-OFF CONSTRAINTS AGAINST THE BLOCK'S OWN
        say "\nhand-off constraints on the netlist and SPEF against the block's own on the layout, worst slack in ps"
        say [format "%-6s %-10s %-6s %-3s %9s %9s %8s" mode clock check at layout handoff diff]
        foreach mode {func shift} {
            foreach {check corner} {setup SS hold FF} {
                set flat [load flat_${mode}_$corner]
                set handoff [load handoff_${mode}_$corner]
                if {$flat eq "" || $handoff eq ""} { fail "hand-off constraints of $mode at $corner not compared (see its logs)"; continue }
                foreach problem [dict get $handoff problems] { fail "$mode at $corner: $problem" }
                if {[dict exists $handoff spare_clocks] && [dict get $handoff spare_clocks]} {
                    dict set spare_clock_pins "$mode at $corner" [dict get $handoff spare_clocks]
                }
                if {[llength [dict get $handoff unread]]} {
                    lappend unread_inputs {*}[dict get $handoff unread]
                }
                set clocks [lsort -unique [concat [dict keys [dict get $flat clocks]] [dict keys [dict get $handoff clocks]]]]
                foreach clock $clocks {
                    set values {}
                    foreach table [list $flat $handoff] {
                        lappend values [expr {[dict exists $table clocks $clock $check] ? [dict get $table clocks $clock $check] : "-"}]
                    }
                    if {$values eq {- -}} continue
                    if {"-" in $values} {
                        set difference -
                        fail "$mode $clock $check at $corner: slack on one side only ([join $values { against }])"
                    } else {
                        set difference [format %.1f [expr {[lindex $values 1] - [lindex $values 0]}]]
                        if {abs($difference) > $handoff_tolerance} {
                            fail "$mode $clock $check at $corner: hand-off [format %.1f [lindex $values 1]] ps against [format %.1f [lindex $values 0]] ps"
                        }
                        set values [lmap value $values { format %.1f $value }]
                    }
                    say [format "%-6s %-10s %-6s %-3s %9s %9s %8s" $mode $clock $check $corner {*}$values $difference]
                }
            }
        }
        if {[info exists spare_clock_pins]} {
            say "spare flop clock pins, tied and left unclocked: [join [lmap {where count} $spare_clock_pins { list $where $count }] {, }]"
        }
        if {[info exists unread_inputs]} {
            say "inputs that nothing reads, left out of the endpoint check: [join [lsort -dictionary -unique $unread_inputs] { }]"
        }
        finish "views" "abstract equals the DEF and the GDS, timing views within $tolerance ps of the layout at SS, FF and TT,\
            hand-off constraints complete and equal"
    }

    default {
        error "unknown step $step"
    }
}
