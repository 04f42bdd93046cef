# Kangaroo-BRE scan shift mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source [file join [file dirname [info script]] kangaroo_bre_grade.sdc]

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# This mode shifts the chains, so hold the shift enable at 1.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets straight from the pins, so hold test_mode at 1.
set_case_analysis 1 [get_ports test_mode]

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
# The functional ports keep their functional budgets in this mode.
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

# Scan chains
# Chains 0 to 7 run on clk and chain 8 on ring_clk. The tester gets a
# quarter of the 40 ns shift period on each side.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[8]}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Bound every path from ring_clk to clk to the
# functional core period, as in the functional mode, so that a held
# word settles before its synchronized request.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A hold check between unrelated edges means nothing, so drop it and keep the bound above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound every path from clk to ring_clk to the functional period as well, so that the held
# answer settles before its synchronized acknowledge.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# A hold check between unrelated edges means nothing, so drop it and keep the bound above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Core reset pin
# Under test_mode rst_n goes straight to the core's registers. Bound the
# pin-to-register delay to the functional period, as in the functional mode.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The tester holds the pin, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_n]

# Ring reset pin
# ring_rst_n comes from a register on ring_clk and closes ring_out_valid
# through one gate, so it keeps its functional budget against ring_clk.
set_input_delay {*}$ring_clock -max 18.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_rst_n]
