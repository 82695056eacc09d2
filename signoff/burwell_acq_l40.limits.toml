kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock behind the mux
[[timing.clock]]
name = "clk_core"
modes = ["full_rate"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_core"
modes = ["reduced_power"]
period_ns = 16.2919
uncertainty_ns = [0.05, 0.4888]

# Mux sources
[[timing.clock]]
name = "clk_fast"
modes = ["full_rate", "reduced_power"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_safe"
modes = ["full_rate", "reduced_power"]
period_ns = 16.2919
uncertainty_ns = [0.05, 0.4888]

# Sample and fabric clocks
[[timing.clock]]
name = "clk_samp"
modes = ["full_rate", "reduced_power"]
period_ns = 24.4379
uncertainty_ns = [0.05, 0.7331]

[[timing.clock]]
name = "clk_sys"
modes = ["full_rate", "reduced_power"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Sample interface, timed at the pins
[[timing.port]]
name = "samp_*"
modes = ["full_rate", "reduced_power"]
input_ns = [1.5, 13.4]
against = "pin"

# Stream ports and slot strobe
[[timing.port]]
name = "cfg_*"
modes = ["full_rate", "reduced_power"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "res_*"
modes = ["full_rate", "reduced_power"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "slot_*"
modes = ["full_rate", "reduced_power"]
input_ns = [0.0, 9.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Capture end to last result word
[[goal]]
figure = "bench_latency_full_us"
max = 2800

[[goal]]
figure = "bench_latency_reduced_us"
max = 2800
