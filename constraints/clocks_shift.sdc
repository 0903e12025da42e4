# TEST CLOCK
create_clock -name test_clk -period 10000 [get_ports {lane_clk0 lane_clk1 lane_clk2 lane_clk3 core_clk hclk}]
set_clock_uncertainty -setup 80 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]
