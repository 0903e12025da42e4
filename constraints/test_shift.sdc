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
