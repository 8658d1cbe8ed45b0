kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# CLOCKS

[[timing.clock]]
name = ["CORE"]
modes = ["hi"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["CORE"]
modes = ["lo"]
period_ns = 20
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["CLK_TS"]
modes = ["hi", "lo", "shift"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["CLK_OSC"]
modes = ["hi", "lo", "shift"]
period_ns = 20
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["CLK_PT"]
modes = ["hi", "lo", "shift"]
period_ns = 16
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["PCLK"]
modes = ["hi", "lo", "shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.0]

# PORT BUDGETS

[[timing.port]]
name = ["hit*"]
modes = ["hi"]
input_ns = [0.1, 4.5]

[[timing.port]]
name = ["hit*"]
modes = ["lo"]
input_ns = [0.1, 9.0]

[[timing.port]]
name = ["range_*"]
modes = ["hi"]
input_ns = [0.1, 5.0]

[[timing.port]]
name = ["range_*"]
modes = ["lo"]
input_ns = [0.1, 10.0]

[[timing.port]]
name = ["hist_*"]
modes = ["hi"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["hist_*"]
modes = ["lo"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["pt_in_*", "pt_out_*"]
modes = ["hi", "lo"]
input_ns = [0.1, 7.2]
output_ns = [0.0, 7.2]

[[timing.port]]
name = ["apb_*"]
modes = ["hi", "lo"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["hi", "lo"]
input_pct = [1, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_cycles_per_history"
max = 4.0

# OUTLINE

# Fixed at RTL freeze: a 1.4:1 die around the core that 52% utilization gives.
[[goal]]
figure = "die_area_um2"
max = 4715000
