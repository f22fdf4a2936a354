kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# scan shift and scan capture: every register on tck through the root mux
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# point input, front end beside the block
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# labeled points, tracker across the die
[[timing.port]]
name = ["m_axis_pt_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 20

# records and read-back
[[timing.port]]
name = ["m_axis_rec_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# test pins at 40% of their period
[[timing.port]]
name = ["tms", "tdi", "tdo", "scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained rate, one point per 11 cycles
[[goal]]
figure = "bench_cycles_per_kpoint"
max = 11000

# outline fixed at RTL freeze: 2,304.48 x 1,546.02 um die, 3:2, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3562000
max = 3563500
