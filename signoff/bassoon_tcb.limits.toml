# Top level: crossbar, accumulator banks and eight port partitions
kind = "block"
kit = "asap7"

# Ceiling at twice the top's own corrected size of about 37,000 cells
cells = 74000

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# Gray pointers: 800 ps to the first synchronizer flop
[timing]
max_delay_ns = 0.8

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8316
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 3.1188
uncertainty_ns = [0.008, 0.090]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Lanes, on each lane's rx_clk
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 1.25]

# Histogram to the output formatter
[[timing.port]]
name = "hist_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# Configuration stream, both directions
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

# Timing block
[[timing.port]]
name = "bx_strobe"
modes = ["func"]
input_ns = [0.0, 0.46]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.46]

[power]
macro_mw.fakeregfile_32x46 = 1.5

[routing]
top_layer = "M7"

# First elastic-buffer word out to last histogram word out
[[goal]]
figure = "bench_latency_cycles"
max = 80

# Cells binned per BX at full load
[[goal]]
figure = "bench_cells_per_bx"
min = 288

# Outline at RTL freeze: 424.008 x 212.22 um, 2:1, from the bank row's width
[[goal]]
figure = "die_area_um2"
max = 89984
