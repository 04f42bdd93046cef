# Placement gate

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set_wire_values
set block [ord::get_db_block]
set failures {}

# Read the constraints and keep every warning
# A constraint that matches nothing is only a warning to the timer, so any
# warning while the SDC is read fails the gate.
sta::with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "sdc: [string trim $line]"
  }
}
puts "check_place: constraints read, [llength $failures] warnings"

# Check that every endpoint is constrained
estimate_parasitics -placement
sta::with_output_to_variable setup_log {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks -clock_gating
}
set setup_lines [lsearch -all -inline -not [split [string trim $setup_log] "\n"] ""]
foreach line $setup_lines {
  lappend failures "check_setup: [string trim $line]"
}
puts "check_place: check_setup printed [llength $setup_lines] lines"

# Hold the placed timing to the floor before the clock tree: ideal clocks,
# scan flops, clock gates, derates and uncertainty, the slow corner among
# the others
set period [get_property [get_clocks clk] period]
set floor [expr {-$::env(PLACE_SLACK_FLOOR_PCT) / 100.0 * $period}]
set placed_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$placed_wns < $floor} {
  lappend failures [format "slack: placed setup WNS %.3f ns is below the floor of %.3f ns" $placed_wns $floor]
}
puts [format "check_place: placed setup WNS %.3f ns, floor %.3f ns (%s %% of %.3f ns)" \
  $placed_wns $floor $::env(PLACE_SLACK_FLOOR_PCT) $period]

# Check the input delays, but for the inputs that the SDC bounds otherwise
sta::with_output_to_variable input_log {
  check_setup -verbose -no_input_delay
}
foreach line [split [string trim $input_log] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  if {$name in $::env(CI_UNDELAYED_INPUTS)} {
    puts "check_place: $name has no input delay, as planned"
  } else {
    lappend failures "check_setup: input $name has no input delay"
  }
}

# Check the macros: placed, fixed, in the core, unrotated, not overlapping
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro: $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
puts "check_place: [llength $macros] macros checked"

# Check that every supply pin is on its net and every grid is joined
set open_supplies 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid: $net $message"
  }
}
puts "check_place: $open_supplies open supply pins"

foreach failure $failures {
  puts "FAIL $failure"
}
if {$failures ne {}} {
  error "check_place: [llength $failures] failures"
}
puts "check_place: pass"
