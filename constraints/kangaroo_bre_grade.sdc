# Kangaroo-BRE speed grades
# The period of clk and the budgets of the clk ports, set once for each grade
# and read by the constraints of both modes. The grade is named by KB_GRADE,
# as a Tcl or an environment variable; without one it is the 120 MHz grade.
# The budgets keep the 120 MHz grade's share of the cycle (specification,
# sections Timing budgets and 133 MHz speed grade).

if {[info exists ::KB_GRADE]} {
  set kb_grade $::KB_GRADE
} elseif {[info exists ::env(KB_GRADE)]} {
  set kb_grade $::env(KB_GRADE)
} else {
  set kb_grade 120
}

# grade: clk period, edge_* inputs, img_* and pix_tready inputs, clk outputs
# The 320-level derivative runs at the 120 MHz grade's period and budgets.
set kb_grades {
  120 {8.333 3.3  3.7  4.2  1.2}
  133 {7.5   2.97 3.33 3.78 1.08}
  320 {8.333 3.3  3.7  4.2  1.2}
}
if {![dict exists $kb_grades $kb_grade]} {
  error "kangaroo_bre_grade.sdc: no speed grade $kb_grade"
}
lassign [dict get $kb_grades $kb_grade] clk_period edge_input_max image_input_max clk_output_max reset_input_max
puts "constraints: speed grade $kb_grade, clk $clk_period ns"
