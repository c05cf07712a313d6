# Mangaba-DFE limits from the specification, shared by the base and final revisions
kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the estimate of 31,000 instances
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# APB clock, functional
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Symbol input, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Equalized output, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# APB, north edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Memory test port, north edge
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan data, north edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput: one symbol per 9 core cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 9.0

# Outline fixed at RTL freeze: die 2,600.64 x 1,300.32 um (core 2,580.48 x 1,277.64 um at 50% utilization of the frozen netlist)
[[goal]]
figure = "die_area_um2"
max = 3381665
