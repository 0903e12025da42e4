# SCAN PORTS
# Chains only shift in the shift mode. Here scan_in and scan_out are bounded so that the stitched chain ends
# are not left unconstrained, and they get no hold check.
set_max_delay 850 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 850 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
