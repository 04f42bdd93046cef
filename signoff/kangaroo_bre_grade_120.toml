# Kangaroo-BRE modes and port budgets of the 120 MHz grade (clk 8.333 ns)
# KB_GRADE names the grade to the constraints, which take its period and
# budgets from constraints/kangaroo_bre_grade.sdc.

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/kangaroo_bre_func.sdc"]
vars = { KB_GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/kangaroo_bre_shift.sdc"]
vars = { KB_GRADE = "120" }

# The functional ports keep the grade's functional budgets while the chains
# shift.
[[timing.port]]
name = ["edge_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["img_*", "pix_*"]
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 4.2]

# In the functional mode the last register of each chain still drives its
# scan_out, which is timed like the other outputs of its clock.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

# The reset pins come from a register on their own clock. rst_n closes the
# stream handshakes through one gate each, so its budget leaves that path its
# share of the cycle, and ring_rst_n keeps the ring's budget in both modes.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = ["ring_rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 18.0]
