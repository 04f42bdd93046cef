# Revision 1 ECO: fill, checks and final views

source [file join [file dirname [info script]] rev1_setup.tcl]

# Count the router's violations
set violations $rev1_dir/route_drc.rpt
if {![file exists $violations]} {
  error "rev1: the router wrote no violation report"
}
set handle [open $violations]
set count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "rev1: $count router violations"

# Fill the gaps and join every supply pin
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set final_violations $rev1_dir/final_drc.rpt
file delete $final_violations
drt::check_drc -output_file $final_violations
set handle [open $final_violations]
set final_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "rev1: $final_count rule violations with fill"
set antennas [check_antennas -report_file $rev1_dir/final_antenna.rpt]
puts "rev1: $antennas antenna violations"

# Time the result
read_extracted_rev1 final
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set figures [slack_figures rev1 "final"]
report_electrical "final"
dict set figures drc $final_count
dict set figures antennas $antennas
dict set figures banned_priced [price_banned_cells rev1]
set figures [dict merge $figures [area_figures]]
set handle [open $rev1_dir/final_metrics.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
}
close $handle

# Report the worst paths, the new clear and answer paths among them
set report $rev1_dir/final_timing.rpt
report_checks -path_delay max -corner $::env(REPORT_CORNER) -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -through [get_nets rev1_clear_*_out] -digits 3 >> $report
    report_checks -path_delay $delay -corner $corner -through [get_nets rev1_answer_write_out] -digits 3 >> $report
    report_checks -path_delay $delay -corner $corner -through [get_nets rev1_revision_read_out] -digits 3 >> $report
  }
}

write_db $rev1_dir/final.odb
write_def $rev1_dir/final.def
write_verilog -remove_cells $fill_cells $rev1_dir/final.v
puts "stage rev1 final written"
