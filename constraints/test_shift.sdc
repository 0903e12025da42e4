# PORTS
set shift_inputs [get_ports {lane_rst_n* lane_data*[*] sysref core_rst_n hresetn hsel haddr[*] htrans[*] hwrite
                             hsize[*] hwdata[*] hready scan_in[*]}]
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# CROSSING ENDPOINTS
# The test clock reaches both ends of every crossing, but a synchronizer first stage loads SI while scan_en
# is 1 and never captures its D pin. These D pins are left untimed in shift so that hold repair puts no
# buffers on the Gray buses. The scan shift simulation covers the chains through them. The reset
# synchronizers also have a stage1, which is no scan flop and is left out.
set first_stages [get_cells -hierarchical *stage1* -filter "ref_name !~ DFFASR*"]
set_false_path -to [get_pins -of_objects $first_stages -filter "direction == input && name == D"]

# The registers that take a word held across a crossing (the buffer head, the bridge request and response
# fields) also load SI while shifting, and their D paths come from another functional clock, which only the
# test clock joins to their own. Their D pins are left untimed in shift as well, to avoid hold buffers on
# paths that no shift uses. The functional mode still bounds every one of them.
set held_words [get_cells {u_link.g_lane*.u_buffer.head_data* u_link.g_lane*.u_buffer.head_tag*
                           u_bridge.bus_addr* u_bridge.bus_write* u_bridge.bus_wdata* u_bridge.rsp_rdata* u_bridge.rsp_error*}]
set_false_path -to [get_pins -of_objects $held_words -filter "direction == input && name == D"]
