# Kangaroo-BRE synthesis

set top $::env(SYNTHESIS_TOP)
set out_dir $::env(SYNTHESIS_DIR)
puts "synthesis: $top into $out_dir"

# Libraries, standard cells first, macros last
foreach library $::env(SYNTHESIS_LIBS) {
  read_liberty $library
}
read_lef -tech $::env(SYNTHESIS_TECH_LEF)
set_thread_count $::env(SYNTHESIS_THREADS)

# Cells barred by the flow settings
if {[llength $::env(SYNTHESIS_DONT_USE)]} {
  set_dont_use $::env(SYNTHESIS_DONT_USE)
}
# The kit update's banned cells, for the grade built on the update's views
if {$::env(SYNTHESIS_BANNED_FILE) ne ""} {
  set handle [open $::env(SYNTHESIS_BANNED_FILE)]
  set banned [lsearch -all -inline -not -regexp [split [string trim [read $handle]] "\n"] {^\s*(#|$)}]
  close $handle
  puts "synthesis: dont_use [llength $banned] banned cells"
  set_dont_use $banned
}

# Keep every register of the text under its name and polarity
# The sign-off RTL check pairs registers by name, and would lose those that
# are constant or equal from reset on if synthesis joined or dropped them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Sources
set rtl_options [list -top $top]
foreach parameter $::env(SYNTHESIS_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach define $::env(SYNTHESIS_DEFINES) {
  lappend rtl_options -define $define
}
foreach folder $::env(SYNTHESIS_INCLUDES) {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options $::env(SYNTHESIS_RTL)

# Keep the module borders for counts by unit
# Under -across the logic is still optimized over the borders, so only the
# buffers differ from the flat netlist.
if {[info exists ::env(SYNTHESIS_HIERARCHY)] && $::env(SYNTHESIS_HIERARCHY)} {
  set_keep_hierarchy -all -across
}

# Aim below the period with more weight on speed
# At the 8.333 ns period the mapper packed off-critical selects into
# sg13g2_a221oi_1, which the kit update bans: 566 of them, priced 1,698
# changes against the plan's 1,500. Aimed at 8.0 ns it maps about 260.
# The 133 MHz grade has them withheld and aims below its 7.5 ns period to
# leave room for what placement loses.
set_free_period -least $::env(SYNTHESIS_AIM_NS)
link_design $top

# Keep the instantiated clock gates and SRAM input latches
# An always-enabled clock gate would otherwise be removed.
foreach master {sg13g2_slgcp_1 sg13g2_dllrq_1} {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $master"]
  puts "synthesis: keeping [llength $instances] $master"
  if {[llength $instances]} {
    set_dont_touch $instances
  }
}

# Constraints of the functional mode
read_sdc -read_dir $::env(SYNTHESIS_SDC_DIR) $::env(SYNTHESIS_SDC)

# Leave the ring reset pin untimed in synthesis
# With the pin's 18 ns budget against ring_clk the synthesis run added about
# 2,700 buffers (4,488 against 1,774 at 320 levels) without reporting a path
# of its own, which put the derivative's starting utilization over its target.
# The layout and sign-off time the pin with its budget.
set_false_path -from [get_ports ring_rst_n]

# Build
synthesize -stages $out_dir/stages -tradeoff 10
write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/$top.cells.txt
report_results > $out_dir/$top.results.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt

# Count cells and area
set counts [dict create all 0 macros 0 buffers 0 inverters 0 ties 0 registers 0 latches 0 clock_gates 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  dict incr counts all
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr counts ties
  } elseif {[string match sg13g2_*df* $master]} {
    dict incr counts registers
  } elseif {[string match sg13g2_dl* $master]} {
    dict incr counts latches
  } elseif {[string match sg13g2_*lgcp* $master]} {
    dict incr counts clock_gates
  }
}
set standard_cells [expr {[dict get $counts all] - [dict get $counts macros]}]
set logic_cells [expr {$standard_cells - [dict get $counts buffers] - [dict get $counts ties]}]

# Write the count report
set report [open $out_dir/$top.counts.txt w]
puts $report "parameters      $::env(SYNTHESIS_PARAMETERS)"
if {$::env(SYNTHESIS_DEFINES) ne ""} {
  puts $report "defines         $::env(SYNTHESIS_DEFINES)"
}
puts $report "all_cells       [dict get $counts all]"
puts $report "macros          [dict get $counts macros]"
puts $report "standard_cells  $standard_cells"
puts $report "logic_cells     $logic_cells"
foreach kind {buffers inverters ties registers latches clock_gates} {
  puts $report [format "%-15s %d" $kind [dict get $counts $kind]]
}
puts $report [format "cell_area_um2   %.1f" [dict get $areas cells]]
puts $report [format "macro_area_um2  %.1f" [dict get $areas macros]]
close $report
puts "synthesis: $standard_cells standard cells, $logic_cells without buffers and ties"
