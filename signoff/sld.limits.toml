# Limits of the sld block, from its specification
kind = "block"
kit = "ihp-sg13g2"
# Cell ceiling: twice the estimate of about 31,000, since synthesis settings
# alone move the count by half. The size itself is the specification's.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets by interface
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "label_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "ring_s*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_capture"
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_update"
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained workload
[[goal]]
figure = "bench_row_cycles"
max = 1024

[[goal]]
figure = "bench_row_edges"
min = 256

# Outline fixed at RTL freeze: 1.6:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1406200
