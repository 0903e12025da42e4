# SYSREF
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 425 [get_ports sysref]
set_input_delay {*}$outside -min 0 [get_ports sysref]

# DPD STREAM
set_output_delay {*}$outside -max 375 [get_ports {dpd_valid dpd_mb_start dpd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dpd_valid dpd_mb_start dpd_data[*]}]

# CORE RESET
# core_rst_n is asynchronous to every clock and is released through synchronizers in the core and lane domains.
# It is bounded rather than timed against a clock, and it has no hold check.
set_max_delay 850 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
