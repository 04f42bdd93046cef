# Detailed route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] figures.tcl]

# Start only from a global route without overflow, beyond the grade's
# ROUTE_OVERFLOW_LIMIT, and with setup near met
# ROUTE_WITH_OVERFLOW=1 lets a global route with overflow through, and is
# for trials whose run record says so.
set handle [open $::env(REPORTS_DIR)/8_global_route_metrics.txt]
set global [dict create {*}[read $handle]]
close $handle
if {[dict get $global overflow] > 0 && [dict get $global overflow] <= $::env(ROUTE_OVERFLOW_LIMIT)} {
  puts "detail_route: the global route overflows by [dict get $global overflow] tracks,\
    within the limit of $::env(ROUTE_OVERFLOW_LIMIT)"
} elseif {[dict get $global overflow] > 0} {
  set message "detail_route: the global route overflows by [dict get $global overflow] tracks"
  if {!$::env(ROUTE_WITH_OVERFLOW)} {
    error $message
  }
  puts "$message, routed as ROUTE_WITH_OVERFLOW asks"
}
if {[dict get $global wns_ns] < $::env(WNS_TARGET)} {
  error [format "detail_route: setup WNS %.3f ns at global route is below %.3f ns" \
    [dict get $global wns_ns] $::env(WNS_TARGET)]
}

# Time the functional mode as a named mode, so that the shift mode can join it
read_db $::env(RESULTS_DIR)/8_global_route.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
set_wire_values

# Route signals and clocks on the global routes' layers
# Metal1 is reached only for the cells' pins, and nothing goes above Metal5.
set violations $::env(REPORTS_DIR)/9_route_drc.rpt
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $violations \
  -verbose 1

# Time the extracted wires
# Global routes read hold about 0.1 ns worse than extraction (run r02), so
# hold is repaired here, where delay cells go only to real misses. The margin
# covers the sign-off extraction's smaller capacitance at the fast corner.
read_extracted 9_route
slack_figures detail_route "routed, functional mode"

# Add the shift mode at every corner
# The functional mode holds scan_in at 0, so only the shift mode times the
# hold of the scan inputs.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  set libraries [list $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_[dict get $::env(CORNER_SUFFIX_$corner) stdcell].lib]
  foreach master $::env(MACRO_MASTERS) {
    lappend libraries $::env(SRAM_DIR)/lib/${master}_[dict get $::env(CORNER_SUFFIX_$corner) sram].lib
  }
  define_scene shift_$corner -mode shift -liberty $libraries
}
read_extracted_scenes shift_
slack_figures detail_route "routed, both modes"

# Repair slew, capacitance and fanout on the extracted wires
# The estimates before routing can miss a long wire: in run f11 the buffer
# that drove the fill table's A_DIN[4] stood across the macro from its pin,
# and sign-off read 0.78 ns of slew against the pin's limit of 0.595 ns. A
# round of repair and routing follows only where the extracted wires miss a
# limit.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}
set misses [electrical_misses]
puts "detail_route: $misses slew, capacitance and fanout misses on the extracted wires"
if {$misses > 0} {
  global_route -start_incremental
  repair_design
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $violations \
    -verbose 1
  read_extracted 9_route shift_
  puts "detail_route: [electrical_misses] misses after their repair"
  slack_figures detail_route "after the electrical repair, both modes"
}

# Split the clock nets whose far sinks miss the typical corner's slew target
# (clock_slew.tcl), then route and measure again, for up to two rounds
source [file join [file dirname [info script]] clock_slew.tcl]
for {set round 1} {1} {incr round} {
  set found [clock_pins_over $::env(CLOCK_PIN_SLEW_TARGET)]
  set over [dict get $found over]
  set pins 0
  dict for {net loads} $over {
    incr pins [llength $loads]
  }
  puts [format "detail_route: clock-pin slew at typ, worst %.4f ns at %s; %d of %d pins on %d nets over %.3f ns" \
    [dict get $found worst] [dict get $found worst_pin] $pins [dict get $found count] [dict size $over] \
    $::env(CLOCK_PIN_SLEW_TARGET)]
  if {[dict size $over] == 0 || $round > 2} {
    break
  }
  global_route -start_incremental
  foreach net [dict keys $over] {
    split_clock_net $net
  }
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $violations \
    -verbose 1
  read_extracted 9_route shift_
  slack_figures detail_route "after clock-net split round $round, both modes"
}

# Repair hold in both modes, and route the repairs
# The new wires move hold again, so the repair goes on for up to three
# rounds until the extracted wires meet the margin. A round also repairs
# setup where the extracted wires come within 0.05 ns of missing it, which
# leaves room for sign-off's own extraction. The derivative's routed
# winding-counter path missed by 0.008 ns, three rounds without the margin
# left it at 0.004 ns, and one round with it at 0.066 ns (run h01).
set margin 0.03
set setup_margin 0.05
for {set round 1} {$round <= 3} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $margin
      && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $setup_margin} {
    break
  }
  global_route -start_incremental
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
  }
  repair_timing -hold -hold_margin $margin
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $violations \
    -verbose 1
  read_extracted 9_route shift_
  slack_figures detail_route "after hold repair round $round, both modes"
}

# Count the violations that the router left
if {![file exists $violations]} {
  error "detail_route: the router wrote no violation report"
}
set handle [open $violations]
set count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "detail_route: $count router violations"
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/9_route_antenna.rpt]
puts "detail_route: $antennas antenna violations"

write_stage 9_route -def
