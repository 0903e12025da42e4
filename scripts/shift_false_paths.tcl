source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(FLOW_THREADS)

source [file join [file dirname [info script]] check_common.tcl]

# DESIGN
# A damaged case is applied before the constraints are read, so that their queries find the damaged cells.
# Logic values and connections do not depend on the corner or the wires, so one corner is loaded and no
# parasitics.
load_libraries SS
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)]} { source $::env(CHECK_DAMAGE) }
read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_shift.sdc

# FAILURE CLASSES
set classes {}
proc fault {class item} { dict lappend ::classes $class $item }

# EXCEPTIONS READ BACK
# The timer writes the exceptions that it holds, and a second interpreter reads that file with the object
# queries of this session. The pins are therefore those that the constraints' own queries found.
file mkdir $::env(CHECK_OUT)
set written $::env(CHECK_OUT)/shift_constraints.sdc
write_sdc $written

set exceptions {}
set cases {}
proc record_exception {kind args} { lappend ::exceptions [list $kind $args] }
proc record_case {value objects} {
    foreach object $objects { dict set ::cases [get_full_name $object] $value }
}
proc query {command args} {
    set found [$command {*}$args]
    if {[llength $found] == 0} { fault "queries in the written constraints that match nothing" "$command $args" }
    return $found
}

set reader [interp create]
$reader eval { proc unknown {args} {} }
foreach command {get_pins get_ports get_cells get_nets get_clocks} {
    $reader alias $command query $command
}
$reader alias set_false_path record_exception false
$reader alias set_multicycle_path record_exception multicycle
$reader alias set_case_analysis record_case
if {[catch {$reader eval [list source $written]} message]} {
    fault "written constraints that cannot be read back" $message
}
interp delete $reader

# Every exception command in the file must have been seen by the reader.
set file [open $written]
set text [read $file]
close $file
set listed [regexp -all -line {^\s*set_(false|multicycle)_path\M} $text]
if {$listed != [llength $exceptions]} {
    fault "exceptions written but not read back" "$listed written, [llength $exceptions] read"
}

# TARGETS
# Only a plain false path to pins is taken, with -setup or -hold at most. A multicycle path or any other form
# would need a proof of its own.
proc flatten {objects} {
    set flat {}
    foreach object $objects {
        if {[llength $object] > 1} { lappend flat {*}[flatten $object] } else { lappend flat $object }
    }
    return $flat
}

proc describe {words} {
    set text [join [lmap word [flatten $words] { expr {[catch {get_full_name $word} name] ? $word : $name} }]]
    expr {[string length $text] > 100 ? "[string range $text 0 96]..." : $text}
}

set targets {}
foreach exception $exceptions {
    lassign $exception kind words
    if {$kind ne "false"} {
        fault "multicycle paths in shift, which this check does not prove" [describe $words]
        continue
    }
    set to {}
    set understood 1
    for {set index 0} {$index < [llength $words]} {incr index} {
        switch -- [lindex $words $index] {
            -setup - -hold {}
            -to { lappend to {*}[flatten [lindex $words [incr index]]] }
            default { set understood 0 }
        }
    }
    if {!$understood || [llength $to] == 0} {
        fault "false paths other than -to a list of pins" [describe $words]
        continue
    }
    foreach object $to {
        if {[catch {sta::object_type $object} type] || $type ne "Pin"} {
            fault "false path targets that are not pins" [expr {[catch {get_full_name $object} name] ? $object : $name}]
            continue
        }
        dict set targets [get_full_name $object] $object
    }
}

# SCAN MUX
# A master is taken as a scan flop when its Liberty flip-flop has next_state equal to SE ? SI : D, or its
# complement, for all eight input values. Then SE at 1 loads SI and D is never captured.
set liberty_texts {}
proc liberty_text {file} {
    if {![dict exists $::liberty_texts $file]} {
        set channel [open $file rb]
        if {[string match *.gz $file]} { zlib push gunzip $channel }
        dict set ::liberty_texts $file [read $channel]
        close $channel
    }
    return [dict get $::liberty_texts $file]
}

proc evaluate {function values} {
    set tcl_expr ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+&|()]|\S} $function] {
        switch -regexp -- $token {
            {^[A-Za-z_]} {
                if {![dict exists $values $token]} { error "unknown input $token" }
                append tcl_expr [dict get $values $token]
            }
            {^[*&]$} { append tcl_expr " && " }
            {^[+|]$} { append tcl_expr " || " }
            {^[!()]$} { append tcl_expr $token }
            default { error "unknown operator $token" }
        }
    }
    expr "($tcl_expr) ? 1 : 0"
}

set mux_reasons {}
set mux_functions {}
proc scan_mux_reason {master} {
    if {[dict exists $::mux_reasons $master]} { return [dict get $::mux_reasons $master] }
    set reason ""
    set cell [get_lib_cells -quiet $master]
    if {[llength $cell] != 1} {
        set reason "no Liberty view"
    } else {
        set text [liberty_text [[$cell liberty_library] filename]]
        set start [string first "cell ($master)" $text]
        if {$start < 0} { set start [string first "cell (\"$master\")" $text] }
        set end [string first "\n  cell (" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        if {$start < 0 || ![regexp {\n\s*ff\s*\([^)]*\)\s*\{[^\}]*next_state\s*:\s*"([^"]*)"} $body -> function]} {
            set reason "no flip-flop next_state in its Liberty view"
        } else {
            dict set ::mux_functions $master $function
            set plain 0
            set inverted 0
            foreach se {0 0 0 0 1 1 1 1} si {0 0 1 1 0 0 1 1} d {0 1 0 1 0 1 0 1} {
                if {[catch {evaluate $function [list SE $se SI $si D $d]} value]} {
                    set reason "next_state \"$function\" not understood ($value)"
                    break
                }
                set selected [expr {$se ? $si : $d}]
                if {$value == $selected} { incr plain } else { incr inverted }
            }
            if {$reason eq "" && $plain != 8 && $inverted != 8} {
                set reason "next_state \"$function\" is no SE ? SI : D"
            }
        }
    }
    dict set ::mux_reasons $master $reason
    return $reason
}

# SCAN ENABLE PATHS
# A SE net must come from the scan_en port through cells with one input whose Liberty function is that input.
proc signal_inputs {cell} {
    set inputs {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} continue
        if {[sta::liberty_port_direction $port] eq "input"} { lappend inputs [$port name] }
    }
    $ports finish
    return $inputs
}

set net_sources {}
set enable_buffers {}
proc enable_source {net} {
    if {[dict exists $::net_sources $net]} { return [dict get $::net_sources $net] }
    set start $net
    set buffers 0
    set result ""
    while {$result eq ""} {
        if {$buffers > 64} { set result [list "SE paths that do not end" [$start getName]]; break }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers $bterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} {
            set result [list "SE nets without exactly one driver" "[$net getName] has [llength $drivers]"]
            break
        }
        set driver [lindex $drivers 0]
        if {[string match *dbBTerm* $driver]} {
            set name [$driver getName]
            if {$name eq "scan_en"} {
                set result [list ok $buffers]
            } else {
                set result [list "SE driven from a port other than scan_en" $name]
            }
            break
        }
        set master [[$driver getInst] getMaster]
        set cell [get_lib_cells -quiet [$master getName]]
        if {[llength $cell] != 1} {
            set result [list "SE paths through cells without a Liberty view" [$master getName]]
            break
        }
        set inputs [signal_inputs $cell]
        set function [string map {( {} ) {} " " {}} [[$cell find_liberty_port [[$driver getMTerm] getName]] function]]
        if {[llength $inputs] == 0} {
            set result [list "SE tied to a constant" [$master getName]]
        } elseif {[llength $inputs] > 1} {
            set result [list "SE paths through gates with several inputs" [$master getName]]
        } elseif {$function eq "![lindex $inputs 0]"} {
            set result [list "inverters between scan_en and SE" [$master getName]]
        } elseif {$function ne [lindex $inputs 0]} {
            set result [list "SE paths through cells that are no buffers" "[$master getName] ($function)"]
        } else {
            set net [[[$driver getInst] findITerm [lindex $inputs 0]] getNet]
            if {$net eq "NULL"} { set result [list "SE paths with an open buffer input" [$master getName]] }
            dict set ::enable_buffers [$master getName] 1
            incr buffers
        }
    }
    dict set ::net_sources $start $result
    return $result
}

# CASE ANALYSIS
if {![dict exists $cases scan_en] || [dict get $cases scan_en] ne "1"} {
    fault "scan_en not held at 1 by the shift constraints" \
        [expr {[dict exists $cases scan_en] ? "case [dict get $cases scan_en]" : "no case analysis"}]
}
sta::find_logic_constants

# PINS
set proved 0
set masters {}
set depths {}
dict for {name pin} $targets {
    if {[get_property $pin name] ne "D" || [get_property $pin direction] ne "input"} {
        fault "false path pins other than the D input of a flop" $name
        continue
    }
    set instance [$pin instance]
    if {[catch {sta::sta_to_db_inst $instance} inst] || $inst eq "NULL"} {
        fault "false path pins that cannot be classified" $name
        continue
    }
    set master [[$inst getMaster] getName]
    set reason [scan_mux_reason $master]
    if {$reason ne ""} {
        fault "D pins of flops without a scan mux" "$name ($master: $reason)"
        continue
    }
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
        fault "scan flops with SE unconnected" $name
        continue
    }
    set good 1
    lassign [enable_source [$enable getNet]] class detail
    if {$class ne "ok"} {
        fault $class "$name ($detail)"
        set good 0
    }
    set value [sta::pin_sim_logic_value [get_pins -of_objects $instance -filter "name == SE"]]
    if {$value ne "1"} {
        fault "SE not at logic 1 under the shift constraints" "$name ($value)"
        set good 0
    }
    if {!$good} continue
    incr proved
    dict incr masters $master
    dict incr depths $detail
}

# REPORT
say "exceptions read back: [llength $exceptions], naming [dict size $targets] pins"
say "case analysis in shift: [join [lmap {port value} $cases { string cat "$port $value" }] {, }]"
dict for {master count} $masters {
    say [format "%-22s %5d D pins, next_state %s" $master $count [dict get $mux_functions $master]]
}
foreach depth [lsort -integer [dict keys $depths]] {
    say [format "%2d buffers from scan_en %5d D pins" $depth [dict get $depths $depth]]
}
say "buffers on the SE paths: [join [lsort [dict keys $enable_buffers]] {, }]"
if {[dict size $targets] == 0} { fault "no false paths found in shift" "the written constraints hold none" }

# One line for each class of failure, with the first few pins or commands.
if {[dict size $classes] > 0} {
    dict for {class items} $classes {
        set shown [join [lrange $items 0 2] {, }]
        if {[llength $items] > 3} { append shown ", ..." }
        say "FAIL shift false paths: $class: [llength $items] ($shown)"
    }
    close $report
    exit 1
}
finish "shift false paths" \
    "$proved D pins on scan flops whose SE is scan_en through buffers only, held at 1 in shift"
