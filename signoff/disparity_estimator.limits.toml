# Limits of the disparity estimator, from its specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Frame-memory reader and view renderer
[[timing.port]]
name = ["ref_*", "cur_*", "temporal_*", "record_ready"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["record_*"]
modes = ["func"]
output_ns = [0.0, 2.7]

# APB
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput
[[goal]]
figure = "bench_cycles_per_block"
max = 18.0

[[goal]]
figure = "frame_cycles"
value = "bench_row_cycles * 540"
max = 2475000

# Outline, fixed at RTL freeze: die 2347.38 x 782.46 um (3:1, 46% utilization)
[[goal]]
figure = "die_area_um2"
min = 1836730
max = 1836732
