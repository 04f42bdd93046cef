# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]
read_stage 6_place

# Buffer every port that switches
# buffer_ports leaves out the inputs under case analysis. scan_in is held
# at 0 in this mode but switches while the chains shift, so each bit gets a
# buffer of its own, kept from the repairs, which would take it out again.
buffer_ports
foreach port [get_ports $::env(SCAN_IN_PORT)*] {
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell sg13g2_buf_2 \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
}
detailed_placement

# Build one tree per clock, of buffers alone
# IHP's Liberty allows a fanout of 8 on every pin, clock buffers included,
# so the leaf clusters hold 8 sinks at most. No distance between buffers is
# given, because every distance tried (160 to 600 um) lengthened the tree.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8
report_clock_latency -digits 3

# Time the port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Plan the SRAM clocks' lead
source [file join [file dirname [info script]] sram_lead.tcl]
plan_sram_leads

slack_figures cts "before repair"

# Repair setup, then hold with a margin for extraction
# The SRAM inputs come from the wrappers' latches half a cycle late and keep
# about 3.8 ns of hold slack, so they need none of the 0.1 ns margin that
# registered SRAM inputs would. That margin cost twelve times the delay cells
# of 0.05 ns (run r01).
repair_timing -setup
repair_timing -hold -hold_margin 0.05

# Legalize
detailed_placement
check_placement -verbose

# Report what the repairs left
estimate_parasitics -placement
set figures [slack_figures cts "after repair"]
dict set figures banned_priced [price_banned_cells cts]
set figures [dict merge $figures [area_figures]]
write_figures 7_cts $figures
report_checks -path_delay max -corner $::env(REPORT_CORNER) -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/7_cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
  >> $::env(REPORTS_DIR)/7_cts_timing.rpt

write_stage 7_cts -def -verilog
