# scppm_dec: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 210000                      # twice the planned 105,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"             # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 7.692                   # 130 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func", "capture"]
period_ns = 20.0                    # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                    # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "ahb_hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# Port budgets by interface
[[timing.port]]
name = ["slot_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["dec_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Outline, fixed at RTL freeze: 2,576.16 x 2,407.86 um die at 66%
# utilization, aspect 1.07, within the 7 mm2 bound
[[goal]]
figure = "die_area_um2"
max = 6203100

# Throughput
[[goal]]
figure = "bench_iteration_cycles"
max = 2600

[[goal]]
figure = "bench_latency_cycles"
max = 27000

[[goal]]
figure = "bench_codeword_cycles"
max = 32760
