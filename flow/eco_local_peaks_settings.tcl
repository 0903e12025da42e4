# NETLIST EDIT
set eco_prefix eco_local_peaks
set eco_scope {u_compute.u_peak. u_regs.}  ;# instance prefixes of the registers that the RTL change touches

# PLACEMENT
set eco_pull_passes 30                      ;# averaging passes that draw new cells towards their pins
set eco_pull_degree 40                      ;# wider nets do not pull new cells
set eco_max_displacement {60 20}            ;# um, how far legalization may take a new cell

# CLOCK LEAVES
# New flops share a parent net with the leaves of these flops, on the same clock source: the correlator
# gate's branch for the peak unit, and the ungated core_clk branch for the register block.
set eco_leaf_flops {u_compute.u_peak.* u_regs.*}
set eco_leaf_size $clock_cluster_size
set eco_arrival_tolerance 0.5               ;# ps, a clock arrival that moves by more counts as moved

# ROUTING
set eco_antenna_rounds 3
set eco_route_threads 4                     ;# fixed, so a detailed route repeats exactly

# FROZEN TABLE
set eco_new_registers {
    u_compute.u_peak.valid_raw*
    u_compute.u_peak.last_raw*
    u_compute.u_peak.lag_raw*
    u_compute.u_peak.mag_raw*
    u_compute.u_peak.flush*
    u_compute.u_peak.rising*
    u_compute.u_peak.run_lag*
    u_compute.u_peak.run_mag*
    u_regs.peak_mode_q*
    u_regs.peak_local*
}
set eco_frozen_reason {
    The ECO replaces the fan-in cones of the peak unit's changed registers and of the register block's read
    registers, so the 1.0 gates that no longer drive anything are removed (listed by name). The new registers
    of the run judge, the raw magnitude stage, PEAK_MODE and its START copy are new sinks of the core clock
    tree, and the new flops have leaf buffers of their own (eco_local_peaks_clock_*) so that the 1.0 leaves
    keep their loads.
}
