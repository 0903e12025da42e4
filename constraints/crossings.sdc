# LANE AND CORE
foreach lane {0 1 2 3} {
    # Lane to core: the Gray write pointer, the lock and overflow status and the reset request go through
    # two-stage synchronizers, and the buffer words are read only once the pointer shows them written.
    # The bound keeps the Gray bits within one core period of each other.
    set_max_delay 850 -ignore_clock_latency -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
    # Lane to core: a synchronizer first stage or a word held stable by the pointer has no hold relation.
    set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]

    # Core to lane: the Gray read pointer, the release flag and the core reset request go through
    # two-stage synchronizers. The bound keeps the Gray bits within one core period of each other.
    set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
    # Core to lane: synchronizer first stages only, which have no hold relation.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# FABRIC AND CORE
# Fabric to core: the request toggle goes through a synchronizer and the held address and data are read
# only after it, so the bound just keeps them ahead of the toggle.
set_max_delay 850 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Fabric to core: a synchronizer first stage or held data has no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core to fabric: the acknowledge toggle and the interrupt level go through synchronizers and the read data
# is held until the toggle arrives.
set_max_delay 850 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Core to fabric: a synchronizer first stage or held data has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
