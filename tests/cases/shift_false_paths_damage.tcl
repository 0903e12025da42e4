# A damaged copy of the layout, with four shift exceptions added before the constraints are read, for
# scripts/shift_false_paths.tcl, which must report each fault.
# expect: SE tied to a constant: 1 (u_bridge.bus_addr[3]$_DFFE_PP_/D (TIELOx1_ASAP7_75t_R))
# expect: SE driven from a port other than scan_en: 1 (u_bridge.rsp_error$_DFFE_PP_/D (test_mode))
# expect: D pins of flops without a scan mux: 1 (u_irq_sync.stage1$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R
# expect: inverters between scan_en and SE: 1 (u_link.g_lane[1].u_buffer.head_tag$_DFFE_PP_/D (INVx1_ASAP7_75t_R))
# expect: SE not at logic 1 under the shift constraints: 2 (
# expect: false path pins other than the D input of a flop: 1 (u_irq_sync.stage2$_DFF_P_/SI)
# expect: false paths other than -to a list of pins: 1 (-through u_irq_sync.stage2$_DFF_P_/QN)
# expect: multicycle paths in shift, which this check does not prove: 1 (-to u_irq_sync.stage2$_DFF_P_/D 2)
# expect: false path targets that are not pins: 1 (u_bridge.u_req_sync.stage2$_DFF_P_)

# The flow of the 1.25 GHz grade marks some nets dont_touch (the scan_en tree, the nets into the Gray
# synchronizers), and the database refuses to rewire them, so this damaged copy drops the marks first.
foreach damage_net [$::block getNets] { $damage_net setDoNotTouch 0 }

proc covered_flop {name} {
    foreach inst [$::block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} { return $inst }
    }
    error "no flop $name"
}

proc damage_cell {master name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    return $inst
}

# SE of a bus address bit on a tie-low cell
set flop [covered_flop {u_bridge.bus_addr[3]$_DFFE_PP_}]
set tie [damage_cell TIELOx1_ASAP7_75t_R shift_damage_tie]
set net [odb::dbNet_create $block shift_damage_tie_net]
[$tie findITerm L] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net

# SE of the response error bit on the test_mode port, which shift also holds at 1
set flop [covered_flop {u_bridge.rsp_error$_DFFE_PP_}]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect [[$block findBTerm test_mode] getNet]

# The interrupt synchronizer's first stage rebuilt as a flop without scan
set flop [covered_flop {u_irq_sync.stage1$_DFF_P_}]
set name [$flop getName]
set nets {}
foreach pin {D CLK QN} { dict set nets $pin [[$flop findITerm $pin] getNet] }
odb::dbInst_destroy $flop
set flop [damage_cell DFFHQNx1_ASAP7_75t_R $name]
dict for {pin net} $nets { [$flop findITerm $pin] connect $net }

# An inverter in front of SE of the lane 1 head tag
set flop [covered_flop {u_link.g_lane[1].u_buffer.head_tag$_DFFE_PP_}]
set enable [[$flop findITerm SE] getNet]
set inverter [damage_cell INVx1_ASAP7_75t_R shift_damage_inverter]
set net [odb::dbNet_create $block shift_damage_inverter_net]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $net
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $net

# Exceptions that reach past the D pins of scan flops
set_false_path -to [get_pins {u_irq_sync.stage2$_DFF_P_/SI}]
set_false_path -through [get_pins {u_irq_sync.stage2$_DFF_P_/QN}]
set_multicycle_path 2 -to [get_pins {u_irq_sync.stage2$_DFF_P_/D}]
set_false_path -to [get_cells {u_bridge.u_req_sync.stage2$_DFF_P_}]
