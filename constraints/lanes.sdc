# LANE DATA
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$outside -max 1100 [get_ports lane_data$lane\[*\]]
    set_input_delay {*}$outside -min 0 [get_ports lane_data$lane\[*\]]
}

# LANE RESETS
# A lane reset is asserted at any time and released through a synchronizer in each domain it reaches.
# It is bounded rather than timed against a clock, and it has no hold check.
set_max_delay 850 -ignore_clock_latency -from [get_ports lane_rst_n*]
set_false_path -hold -from [get_ports lane_rst_n*]
