# A damaged copy of the layout for scripts/gray_buses.tcl, which must report each fault.
# expect: u_link.g_lane[2].u_buffer.rd_gray: spread
# expect: u_link.g_lane[0].u_buffer.wr_gray: delay
# expect: u_link.g_lane[3].u_buffer.wr_gray: 1 buffer

# The flow of the 1.25 GHz grade marks some nets dont_touch (the scan_en tree, the nets into the Gray
# synchronizers), and the database refuses to rewire them, so this damaged copy drops the marks first.
foreach damage_net [$::block getNets] { $damage_net setDoNotTouch 0 }

proc gray_register {name} {
    foreach inst [$::block getInsts] {
        if {[string first $name [string map {\\ {}} [$inst getName]]] == 0} { return $inst }
    }
    error "no register $name"
}

proc buffer_before {sink count} {
    set pin [$sink findITerm D]
    set net [$pin getNet]
    $pin disconnect
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $::block $master "gray_damage_[$sink getId]_$index"]
        $buffer setLocation {*}[$sink getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block "gray_damage_net_[$sink getId]_$index"]
        [$buffer findITerm Y] connect $net
    }
    $pin connect $net
}

# Bit 3 of the lane 2 read pointer moved to the far corner of the core
set core [$block getCoreArea]
set register [gray_register {u_link.g_lane[2].u_buffer.rd_gray[3]}]
$register setLocation [expr {[$core xMax] - 20000}] [expr {[$core yMax] - 2000}]

# Bit 2 of the lane 0 write pointer behind a long chain of buffers
buffer_before [gray_register {u_link.g_lane[0].u_buffer.u_wr_gray_sync.stage1[2]}] 40

# One buffer on bit 1 of the lane 3 write pointer, beside its first stage
buffer_before [gray_register {u_link.g_lane[3].u_buffer.u_wr_gray_sync.stage1[1]}] 1
