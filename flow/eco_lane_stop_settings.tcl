# NETLIST EDIT
set eco_prefix eco_lane_stop
set eco_scope {u_link. u_regs. u_bridge.}  ;# instance prefixes of the registers that the RTL change touches

# PLACEMENT
set eco_pull_passes 30                      ;# averaging passes that draw new cells towards their pins
set eco_pull_degree 40                      ;# wider nets do not pull new cells
set eco_max_displacement {60 20}            ;# um, how far legalization may take a new cell

# CLOCK LEAVES
# New flops share a parent net with the leaves of these flops, on the same clock source: the ungated core_clk
# branch for the readers, the release and the register block, and hclk for the bridge's wider DROP_CAUSE
# write data. A lane's own tree takes any new flop of its writer.
set eco_leaf_flops {u_link.* u_regs.* u_bridge.*}
set eco_leaf_size $clock_cluster_size
set eco_arrival_tolerance 0.5               ;# ps, a clock arrival that moves by more counts as moved

# TIMING REPAIR
set eco_scan_hold_margin 10                 ;# ps, on the new flops' scan inputs in the shift mode
set eco_case_free_ports {test_mode scan_en}  ;# design repair sees their slews

# ROUTING
set eco_antenna_rounds 3
set eco_route_threads 4                     ;# fixed, so a detailed route repeats exactly

# FROZEN TABLE
set eco_new_registers {
    u_link.g_lane*.u_buffer.wr_gray_seen*
    u_link.g_lane*.u_buffer.quiet*
    u_link.g_lane*.u_buffer.stopped*
    u_link.u_release.drop_cause*
    u_regs.drop_status*
    u_bridge.host_wdata*
    u_bridge.bus_wdata*
}
set eco_frozen_reason {
    The ECO replaces the fan-in cones of the changed registers of the lane buffers, the release and the
    register block, so the base gates that no longer drive anything are removed (listed by name). The stop
    watch of each lane (wr_gray_seen, quiet, stopped), the four new DROP_CAUSE bits in the release and the
    register block, and the bridge's write data bits that now reach them are new sinks of the core and hclk
    trees, and the new flops have leaf buffers of their own (eco_lane_stop_clock_*) so that the base leaves
    keep their loads.
}
