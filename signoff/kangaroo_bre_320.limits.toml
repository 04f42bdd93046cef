# Kangaroo-BRE, 320-level derivative: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned about 55,000 standard-cell instances at 320 levels; the ceiling is
# twice that
cells = 110000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# core clock 120 MHz, register ring 25 MHz, both clocks 25 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west: edge records in; edge_tready out
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]

# west: image pixels in; img_tready out
[[timing.port]]
name = ["img_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.2]

# east: pixels out; pix_tready in, held to the later input budget
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.2]

# north: register ring, against ring_clk
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 18.0]

# the neighbours' drivers and wiring, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# one line of up to 256 active edges, opaque layers, in the workload and
# in the start-up lines
[[goal]]
figure = "bench_line_cycles"
max = 640

[[goal]]
figure = "bench_startup_line_cycles"
max = 640

# the derivative's outline, fixed at its RTL freeze: a rectangle of 1.6:1 at
# 53 % starting utilization of the 320-level scan netlist and its macros, die
# 2,616.48 x 1,636.74 um
[[goal]]
figure = "die_area_um2"
min = 4282300
max = 4282700
