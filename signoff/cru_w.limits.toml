# wide-word derivative of the 1.5 GHz grade of cru: the same block, ports,
# outline and budgets, with the delay line in five 256x128 SRAMs
kind = "block"
kit = "asap7"

# planned size about 80,000 placed cells, ceiling at twice that
cells = 160000

[limits]
ir_drop_pct = 3

[power]
# 2.5 mW for each 256x64 macro, so 5.0 mW for a 256x128 macro that holds
# two of its words in one: the same bits are written and read per cycle
macro_mw.fakeram_256x128 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.667

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

# ports, functional mode
[[timing.port]]
name = ["eq_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads, every mode
[[timing.port]]
name = ["clk_core", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and constant latency from the testbench
[[goal]]
figure = "bench_symbols_per_cycle"
min = 2.0

[[goal]]
figure = "latency_spread"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline fixed at RTL freeze: core 218.592 x 145.800 um at 63% starting utilization, die 222.912 x 150.120 um
[[goal]]
figure = "die_area_um2"
min = 33460
max = 33467
