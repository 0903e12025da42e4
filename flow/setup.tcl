set flow_dir [file dirname [info script]]
# Each grade has its own settings file, which starts from the release settings.
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
set vt_names {R RVT L LVT SL SLVT}
read_lef $tech_lef
foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memory_masters {
    read_lef $platform_dir/lef/$memory.lef
}

# Every target is set at SS, so stages up to placement load the slow corner alone. Later stages name
# both corners in FLOW_CORNERS, and each corner then gets its own cells and the memories' typical view.
set corner_names [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow"}]
set corner_tags {slow SS fast FF typical TT}
set corner_libraries {}
foreach corner $corner_names {
    set pvt [dict get $corner_tags $corner]
    foreach vt $vt_flavours {
        set tag [dict get $vt_names $vt]
        foreach group {AO OA SIMPLE} {
            dict lappend corner_libraries $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${pvt}_nldm_211120.lib.gz
        }
        dict lappend corner_libraries $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${pvt}_nldm_220122.lib.gz
        dict lappend corner_libraries $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${pvt}_nldm_220123.lib
    }
    foreach memory $memory_masters {
        dict lappend corner_libraries $corner $platform_dir/lib/NLDM/$memory.lib
    }
}
if {[llength $corner_names] > 1} {
    define_corners {*}$corner_names
    dict for {corner files} $corner_libraries {
        foreach file $files { read_liberty -corner $corner $file }
    }
} else {
    foreach file [dict get $corner_libraries $corner_names] { read_liberty $file }
}

# DESIGN
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every query in the constraints must find something. The queries are watched while the file is read, and
# each pattern that matches nothing is listed in unmatched_queries.
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set unmatched_queries {}
set watched_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $watched_queries {
    rename $query watched_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [watched_QUERY {*}$args]
        if {[llength $found] == 0} { lappend ::unmatched_queries "QUERY $args" }
        return $found
    }]
}
# Once the tree is built the port budgets count from its mean arrival, and clocks are propagated.
set ::clock_tree_built [expr {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)}]
read_sdc $::env(FLOW_SDC_DIR)/$::env(FLOW_TOP)_$flow_mode.sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
foreach query $watched_queries {
    rename $query {}
    rename watched_$query $query
}
foreach query $unmatched_queries { puts "constraints: nothing matches $query" }

# PARASITICS
source $platform_dir/setRC.tcl
# The kit gives the two top layers no resistance, which stops drop analysis on the M8 and M9 straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(FLOW_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
