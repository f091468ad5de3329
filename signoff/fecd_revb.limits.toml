# Crawfish-FECD top level, Rev B: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_64x256 = 3.0

# Clocks: core 1.0 GHz and register port 100 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["wb_clk", "wb_clk_i"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in function
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drive and load at every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained run: pin-to-pin latency and throughput at full rate
[[goal]]
figure = "bench_latency_cycles"
max = 490

[[goal]]
figure = "bench_throughput_gbps"
min = 228.5
