# Global route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]
set ::clock_tree_built 1
read_stage 7_cts

# Route on Metal2 to Metal5, with the cells' pins reached on Metal1
# The routes carry no timing weights, because with them the overflow at the
# macro corners was higher on both netlists tried (run r03).
# Clock nets between tree cells take CLOCK_ROUTING_LAYERS where it is set
set layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
if {$::env(CLOCK_ROUTING_LAYERS) ne ""} {
  lappend layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers {*}$layers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(REPORTS_DIR)/8_global_route_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion -critical_nets_percentage 0

# Sum the overflow of a congestion report, which the router leaves out when
# no gcell edge overflows
proc overflow {path} {
  set total 0
  set edges 0
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr total [expr {$usage - $capacity}]
        incr edges
      }
    }
    close $handle
  }
  return [list $total $edges]
}
lassign [overflow $congestion] tracks edges
puts "global_route: before repair, overflow $tracks tracks on $edges gcell edges"
estimate_parasitics -global_routing
slack_figures global_route "before repair"

# Repair what the routes broke, and route the changed nets again
# Hold waits for the extracted wires of detailed routing.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental

# Protect the gates against the charge of long wires
repair_antennas sg13g2_antennanp -ratio_margin 20
check_placement -verbose

# Route every net again, so that the congestion report covers the repairs
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion -critical_nets_percentage 0
lassign [overflow $congestion] tracks edges
puts "global_route: after repair, overflow $tracks tracks on $edges gcell edges"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/8_global_route_antenna.rpt]
puts "global_route: $antennas antenna violations"

# Report the figures that decide whether detailed routing starts
estimate_parasitics -global_routing
set figures [slack_figures global_route "after repair"]
dict set figures overflow $tracks
dict set figures overflow_edges $edges
dict set figures banned_priced [price_banned_cells global_route]
set figures [dict merge $figures [area_figures]]
write_figures 8_global_route $figures
report_checks -path_delay max -corner $::env(REPORT_CORNER) -group_path_count 5 -digits 3 \
  > $::env(REPORTS_DIR)/8_global_route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 \
  >> $::env(REPORTS_DIR)/8_global_route_timing.rpt

write_stage 8_global_route -def
