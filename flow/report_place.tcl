# Placement reports

source [file join [file dirname [info script]] setup.tcl]
read_stage 6_place
set block [ord::get_db_block]
set corner $::env(REPORT_CORNER)
set timing $::env(REPORTS_DIR)/6_place_timing.rpt
estimate_parasitics -placement

proc worst_slack {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {$paths eq {}} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Report the worst paths with ideal clocks
report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $timing
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $timing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_worst_slack -max -digits 3
report_tns -digits 3

# Report each one-cycle loop
set metrics [dict create]
set register_names [dict create]
foreach register [all_registers -cells] {
  dict set register_names [get_full_name $register] 1
}
foreach {loop pattern} $::env(LOOP_PATTERNS) {
  set registers {}
  foreach cell [get_cells $pattern] {
    if {[dict exists $register_names [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    error "report_place: loop $loop matches no register"
  }
  set slack [worst_slack $registers $registers]
  if {$slack eq ""} {
    error "report_place: loop $loop has no timed path"
  }
  dict set metrics loop_${loop}_ns $slack
  puts [format "report_place: loop %s over %d registers, slack %.3f ns" $loop [llength $registers] $slack]
  report_checks -from $registers -to $registers -corner $corner -digits 3 >> $timing
}

# Report each watched path, from any start to its registers
foreach {name pattern} $::env(WATCHED_PATHS) {
  set registers [lmap cell [get_cells $pattern] {
    expr {[dict exists $register_names [get_full_name $cell]] ? $cell : [continue]}
  }]
  if {[llength $registers] == 0} {
    error "report_place: path $name matches no register"
  }
  set slack [worst_slack [all_registers] $registers]
  if {$slack eq ""} {
    error "report_place: path $name has no timed path"
  }
  dict set metrics path_${name}_ns $slack
  puts [format "report_place: path %s into %d registers, slack %.3f ns" $name [llength $registers] $slack]
  report_checks -to $registers -corner $corner -digits 3 >> $timing
}

# Report the SRAM read and write paths
set macros [get_cells -filter "is_memory || ref_name =~ RM_IHPSG13*"]
set read_slack [worst_slack $macros [all_registers]]
set write_slack [worst_slack [all_registers] $macros]
dict set metrics sram_read_ns $read_slack
dict set metrics sram_write_ns $write_slack
puts [format "report_place: SRAM read slack %.3f ns, write slack %.3f ns" $read_slack $write_slack]
report_checks -from $macros -corner $corner -digits 3 -group_path_count 3 >> $timing

# Sum areas and utilization
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set prices [dict create {*}$::env(BANNED_PRICES)]
set banned_file [open $::env(BANNED_CELLS_FILE)]
set banned [split [string trim [read $banned_file]] "\n"]
close $banned_file
set banned_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] in $banned} {
    dict incr banned_count [$master getName]
  }
}

# Price the banned cells
set priced 0
foreach name $banned {
  if {![dict exists $prices $name]} {
    error "report_place: banned cell $name has no price"
  }
  set count [expr {[dict exists $banned_count $name] ? [dict get $banned_count $name] : 0}]
  incr priced [expr {$count * [dict get $prices $name]}]
  puts "report_place: banned $name $count instances"
}
puts "report_place: priced banned cells $priced (limit $::env(BANNED_PRICE_LIMIT))"

# Read the congestion from a trial global route, which is not saved
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $::env(REPORTS_DIR)/6_place_congestion.rpt
file delete $congestion
# Leave the clock nets out, as they have no tree yet
global_route -allow_congestion -congestion_report_file $congestion \
  -skip_large_fanout_nets $::env(GRT_SKIP_FANOUT)
set overflow 0
set edges 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      incr overflow [expr {$usage - $capacity}]
      incr edges
    }
  }
  close $handle
}
dict set metrics overflow $overflow
puts "report_place: global route overflow $overflow tracks on $edges gcell edges"

# Estimate the static drop, fed where the chip's TopMetal2 straps would cross
# the TopMetal1 straps
set_power_activity -input -activity $::env(POWER_INPUT_ACTIVITY)
report_power -corner typ >> $timing
foreach net {VDD VSS} {
  set sources $::env(REPORTS_DIR)/$net.vsrc
  set handle [open $sources w]
  set volts [expr {$net eq "VDD" ? $::env(POWER_SUPPLY_VOLTS) : 0.0}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      for {set y [expr {$::env(PDN_FEED_OFFSET)}]} {$y < [microns [$wire yMax]]} {set y [expr {$y + $::env(PDN_FEED_PITCH)}]} {
        if {$y > [microns [$wire yMin]]} {
          puts $handle "$x,$y,$::env(PDN_TM1_WIDTH),$volts"
        }
      }
    }
  }
  close $handle
  sta::with_output_to_variable drop_log {
    analyze_power_grid -net $net -corner typ -vsrc $sources
  }
  if {![regexp {Worstcase IR drop: *([0-9.eE+-]+)} $drop_log -> drop]} {
    error "report_place: no drop reported for $net"
  }
  dict set metrics ir_drop_${net}_pct [expr {100.0 * $drop / $::env(POWER_SUPPLY_VOLTS)}]
  puts [format "report_place: static drop on %s %.2f mV (%.2f %%)" $net [expr {1000 * $drop}] \
    [expr {100.0 * $drop / $::env(POWER_SUPPLY_VOLTS)}]]
}

# Write the figures for the run table
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
dict set metrics wns_ns $wns
dict set metrics tns_ns $tns
dict set metrics hold_ns $hold
dict set metrics cells $cells
dict set metrics cell_area_um2 $cell_area
dict set metrics core_area_um2 $core_area
dict set metrics utilization_pct $utilization
dict set metrics banned_priced $priced
set handle [open $::env(REPORTS_DIR)/6_place_metrics.txt w]
dict for {key value} $metrics {
  puts $handle "$key $value"
}
close $handle
puts [format "report_place: WNS %.3f ns, TNS %.3f ns, hold %.3f ns, %d cells, utilization %.1f %%" \
  $wns $tns $hold $cells $utilization]
