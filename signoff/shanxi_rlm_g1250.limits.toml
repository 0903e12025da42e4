kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 cells, as a ceiling

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.85            # no crossing bound longer than a Gray pointer's

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                  # the requirements set every target at SS
macro_mw.fakeram_256x128 = 4.71     # 4.0 mW at 1,062.5 MHz, scaled to 1,250 MHz
macro_mw.fakeregfile_128x64 = 2.36  # 2.0 mW at 1,062.5 MHz, scaled to 1,250 MHz

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 2.712
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "sysref"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dpd_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 4.0

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_snapshot_cycles"
max = 530000

[[goal]]
figure = "bench_release_latency_cycles"
max = 5

# OUTLINE
# The 1.1 slot: the same 2:1 outline as the 1.0625 GHz grade (core 265.68 x 132.30 um, die 267.84 x 134.46 um).
[[goal]]
figure = "die_area_um2"
max = 36014
