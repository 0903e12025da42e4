# LANE CLOCKS
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 2712 [get_ports lane_clk$lane]
    set_clock_uncertainty -setup 80 [get_clocks lane_clk$lane]
    set_clock_uncertainty -hold 10 [get_clocks lane_clk$lane]
}

# CORE CLOCK
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
