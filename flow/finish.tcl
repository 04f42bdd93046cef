# Fill and final views

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]
set ::clock_tree_built 1
read_stage 9_route
set block [ord::get_db_block]

# Fill the gaps in the rows
# Decap cells are left out, because they break IHP's rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# Join every supply pin, the fill's too
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "finish: $open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check the wires again with the fill in place
set violations $::env(REPORTS_DIR)/final_drc.rpt
file delete $violations
drt::check_drc -output_file $violations
if {![file exists $violations]} {
  error "finish: the rule check wrote no report"
}
set handle [open $violations]
set count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "finish: $count rule violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/final_antenna.rpt]
puts "finish: $antennas antenna violations"

# Time the extracted wires
read_extracted final
set figures [slack_figures finish "extracted"]
dict set figures drc $count
dict set figures antennas $antennas
dict set figures banned_priced [price_banned_cells finish]
set figures [dict merge $figures [area_figures]]
write_figures final $figures
report_checks -path_delay max -corner $::env(REPORT_CORNER) -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
  >> $::env(REPORTS_DIR)/final_timing.rpt

# Write the database, the DEF and the netlist without fill
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells $fill_cells $::env(RESULTS_DIR)/final.v
puts "stage final written"
