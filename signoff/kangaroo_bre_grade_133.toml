# Kangaroo-BRE modes and port budgets of the 133 MHz grade (clk 7.5 ns)
# KB_GRADE names the grade to the constraints, which take its period and
# budgets from constraints/kangaroo_bre_grade.sdc.

# Modes, the functional one first
[[mode]]
name = "func"
sdc = ["constraints/kangaroo_bre_func.sdc"]
vars = { KB_GRADE = "133" }

[[mode]]
name = "shift"
sdc = ["constraints/kangaroo_bre_shift.sdc"]
vars = { KB_GRADE = "133" }

# The functional ports keep the grade's functional budgets while the chains
# shift.
[[timing.port]]
name = ["edge_*"]
modes = ["shift"]
input_ns = [0.0, 2.97]
output_ns = [0.0, 3.78]

[[timing.port]]
name = ["img_*", "pix_*"]
modes = ["shift"]
input_ns = [0.0, 3.33]
output_ns = [0.0, 3.78]

# In the functional mode the last register of each chain still drives its
# scan_out, which is timed like the other outputs of its clock.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.78]
