# NETLIST EDIT
set eco_prefix eco_local_peaks
set eco_scope {u_compute.u_peak. u_regs.}  ;# instance prefixes of the registers that the RTL change touches

# PLACEMENT
set eco_pull_passes 30                      ;# averaging passes that draw new cells towards their pins
set eco_pull_degree 40                      ;# wider nets do not pull new cells
set eco_max_displacement {60 20}            ;# um, how far legalization may take a new cell

# CLOCK LEAVES
set eco_peak_flops {u_compute.u_peak.*}     ;# gated flops whose clock gate the new peak flops share
set eco_register_flops {u_regs.*}           ;# ungated flops beside the new register-block flops
set eco_leaf_size $clock_cluster_size
set eco_arrival_tolerance 0.5               ;# ps, a clock arrival that moves by more counts as moved

# ROUTING
set eco_antenna_rounds 3
set eco_route_threads 4                     ;# fixed, so a detailed route repeats exactly
