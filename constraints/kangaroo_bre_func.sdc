# Kangaroo-BRE functional mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source [file join [file dirname [info script]] kangaroo_bre_grade.sdc]

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift is off in this mode, so hold the shift enable at 0.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are bypassed only in test, so hold test_mode at 0.
set_case_analysis 0 [get_ports test_mode]
# The chains read scan_in only while scan_en is 1, so hold it at 0 with the enable.
set_case_analysis 0 [get_ports scan_in*]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Edge stream, west
set edge_inputs [get_ports {edge_tvalid edge_tdata* edge_tuser edge_tlast}]
set_input_delay {*}$core_clock -max $edge_input_max $edge_inputs
set_input_delay {*}$core_clock -min 0.0 $edge_inputs
set_output_delay {*}$core_clock -max $clk_output_max [get_ports edge_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports edge_tready]

# Image stream, west
set image_inputs [get_ports {img_tvalid img_tdata* img_tlast}]
set_input_delay {*}$core_clock -max $image_input_max $image_inputs
set_input_delay {*}$core_clock -min 0.0 $image_inputs
set_output_delay {*}$core_clock -max $clk_output_max [get_ports img_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports img_tready]

# Pixel stream, east
set pixel_outputs [get_ports {pix_tvalid pix_tdata* pix_tuser pix_tlast}]
set_output_delay {*}$core_clock -max $clk_output_max $pixel_outputs
set_output_delay {*}$core_clock -min 0.0 $pixel_outputs
set_input_delay {*}$core_clock -max $image_input_max [get_ports pix_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports pix_tready]

# Register ring, north
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Scan outputs
# The last register of each chain drives its scan_out in this mode as well,
# so time it like the other outputs of its clock.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -max $clk_output_max $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_output_delay {*}$ring_clock -max 18.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Bound every path from ring_clk to clk to one
# core period, so that a held word settles before its synchronized request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A hold check between unrelated edges means nothing, so drop it and keep the bound above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound every path from clk to ring_clk to one core period, so that the held
# answer settles before its synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# A hold check between unrelated edges means nothing, so drop it and keep the bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Reset pins
# Each reset pin comes from a register on its own clock. It asserts its
# domain through the reset synchronizer at once and closes the port
# handshakes through one gate each, so time it against its clock like the
# streams and the ring.
set_input_delay {*}$core_clock -max $reset_input_max [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 18.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
