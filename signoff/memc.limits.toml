# Conebill-MEMC stripe engine: the specification's sign-off limits
kind = "block"
kit = "ihp-sg13g2"

# planned size about 30,000 cells as placed; ceiling at twice that
cells = 60000

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks: core 120 MHz and register port 60 MHz from one source; scan shift 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# pixel input from the frame-store DMA
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# pixel output to the stripe merger
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10.0

# register port
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan and test ports in functional mode, at the pixel budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput, from the testbench's sustained 3D workload run
# block cycles follow the lane count: 224 cycles at 8 lanes
[[goal]]
figure = "search_lane_cycles"
value = "bench_block_cycles * bench_sad_lanes"
max = 1792

# 3D at 120 Hz per eye: 1,000,000 cycles a pass over 135 block rows, in 1,080 of 1,125 lines
[[goal]]
figure = "bench_block_row_cycles"
max = 7111

# one blended pixel per cycle
[[goal]]
figure = "bench_blend_cycles_per_kpixel"
max = 1000

# outline fixed at RTL freeze: the scan-replaced netlist and the macros fill 54% of a 1.4:1 core
# core 2,296.80 x 1,644.30 um in a die of 2,316.96 x 1,666.98 um
[[goal]]
figure = "die_area_um2"
max = 3863000
