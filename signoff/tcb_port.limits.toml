# Port partition: eight instances in the top
kind = "block"
kit = "asap7"

# Ceiling at twice the partition's corrected size of about 15,000 cells
cells = 30000

# Partition share of the 3% static drop
[limits]
ir_drop_pct = 1.0

# Gray pointers: 800 ps to the first synchronizer flop
[timing]
max_delay_ns = 0.8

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at RTL freeze: 93.42 x 75.60 um, from 58% utilization of the routed cells
[[goal]]
figure = "die_area_um2"
max = 7063
