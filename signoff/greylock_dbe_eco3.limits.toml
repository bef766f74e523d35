# Greylock-DBE ECO 3 limits: the block's limits, unchanged, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size: twice the planned 33,000 cells
cells = 66000

[limits]
# 2% at 1.25 times full-load power, restated at full-load power
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"
mode = "func"
# Full load is the workload's steady state, between two figures that the
# workload run prints: both polarizations noise-like, shortest dump, spectrum
# requested at every dump
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period
max_delay_ns = 7.5

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 60.0
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 60.0
uncertainty_ns = [0.05, 0.2]

# ADC interface, west edge
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Command and telemetry link, east edge
[[timing.port]]
name = ["cmd_*", "tlm_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan, test and every other port
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency of the sustained workload
[[goal]]
figure = "bench_dump_interval_cycles"
max = 1030

[[goal]]
figure = "bench_band_latency_cycles"
max = 1200

# Outline at RTL freeze: 1.4:1, with the placed cells and the macros filling
# 52% of the core
[[goal]]
figure = "die_area_um2"
min = 4000000
max = 4200000
