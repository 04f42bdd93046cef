# One-cycle loops on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)
set report $::env(LOOP_DIR)/loops.rpt
file delete $report

# Read the slow corner's Liberty and the routed database
set suffix [dict get $::env(CORNER_SUFFIX_slow) stdcell]
read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$suffix.lib
set suffix [dict get $::env(CORNER_SUFFIX_slow) sram]
foreach master $::env(MACRO_MASTERS) {
  read_liberty $::env(SRAM_DIR)/lib/${master}_$suffix.lib
}
read_db $::env(LOOP_DATABASE)

# Extract with the kit's rules at the slow corner's capacitance
# The rules give nominal capacitance, and sign-off's slow corner takes
# LOOP_CAPACITANCE_SCALE times it. Scale the SPEF's capacitance unit, which
# scales every ground and coupling capacitance alike.
if {$::env(LOOP_SPEF) eq ""} {
  set nominal $::env(LOOP_DIR)/final_nominal.spef
  set spef $::env(LOOP_DIR)/final_slow.spef
  source [file join [file dirname [info script]] extraction.tcl]
  set_lef_via_resistance
  extract_parasitics -ext_model_file $::env(LOOP_RCX_RULES)
  write_spef $nominal
  set input [open $nominal]
  set output [open $spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $::env(LOOP_CAPACITANCE_SCALE)}] $unit"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$scaled} {
    error "report_loops: no C_UNIT line in $nominal"
  }
  puts "report_loops: extracted with [file tail $::env(LOOP_RCX_RULES)], capacitance x $::env(LOOP_CAPACITANCE_SCALE)"
} else {
  set spef $::env(LOOP_SPEF)
  puts "report_loops: parasitics from $spef"
}
read_spef $spef

# Time the functional mode with the built tree
# The port budgets count from the mean clock arrival, which needs the
# parasitics, and the ports' loads are set after them, so read the SPEF again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $spef
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "report_loops: worst setup slack %.3f ns over the design" $worst]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report

# Report each loop from its registers to its registers
set register_names [dict create]
foreach register [all_registers -cells] {
  dict set register_names [get_full_name $register] 1
}
set figures [open $::env(LOOP_DIR)/loops.txt w]
puts $figures "worst_setup_ns $worst"
foreach {loop pattern} $::env(LOOP_PATTERNS) {
  set registers {}
  foreach cell [get_cells $pattern] {
    if {[dict exists $register_names [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    error "report_loops: loop $loop matches no register"
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
  if {$paths eq {}} {
    error "report_loops: loop $loop has no timed path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $figures "loop_${loop}_ns $slack"
  puts [format "report_loops: loop %s over %d registers, slack %.3f ns, %s to %s" \
    $loop [llength $registers] $slack $start $end]
  set handle [open $report a]
  puts $handle "Loop $loop, [llength $registers] registers"
  close $handle

  # Show each input pin and net, so that every wire's delay stands on a line
  # of its own apart from the cell's
  report_checks -from $registers -to $registers -path_delay max -fields {slew cap fanout input_pins nets} \
    -digits 3 >> $report
}

# Report each watched path, from any start to its registers
foreach {name pattern} $::env(WATCHED_PATHS) {
  set registers [lmap cell [get_cells $pattern] {
    expr {[dict exists $register_names [get_full_name $cell]] ? $cell : [continue]}
  }]
  if {[llength $registers] == 0} {
    error "report_loops: path $name matches no register"
  }
  set paths [find_timing_paths -to $registers -path_delay max -group_path_count 1 -sort_by_slack]
  if {$paths eq {}} {
    error "report_loops: path $name has no timed path"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $figures "path_${name}_ns $slack"
  puts [format "report_loops: path %s into %d registers, slack %.3f ns, %s to %s" \
    $name [llength $registers] $slack $start $end]
  set handle [open $report a]
  puts $handle "Path $name, [llength $registers] registers"
  close $handle
  report_checks -to $registers -path_delay max -fields {slew cap fanout} -digits 3 >> $report
}
close $figures
