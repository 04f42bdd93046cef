# Stage figures

# Count and price the banned cells of the design
proc price_banned_cells {stage} {
  set handle [open $::env(BANNED_CELLS_FILE)]
  set banned [split [string trim [read $handle]] "\n"]
  close $handle
  set prices [dict create {*}$::env(BANNED_PRICES)]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} {
      dict incr counts $master
    }
  }
  set priced 0
  foreach master $banned {
    if {![dict exists $prices $master]} {
      error "$stage: banned cell $master has no price"
    }
    set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    incr priced [expr {$count * [dict get $prices $master]}]
    puts "$stage: banned $master $count instances"
  }
  puts "$stage: priced banned cells $priced (limit $::env(BANNED_PRICE_LIMIT))"
  return $priced
}

# Read setup and hold slack from the parasitics in place
proc slack_figures {stage label} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: %s, setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $label $wns $tns $hold]
  return [dict create wns_ns $wns tns_ns $tns hold_ns $hold]
}

# Sum the standard-cell area and utilization, fill and taps aside
proc area_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create cells $cells cell_area_um2 $cell_area \
    utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Extract the routed wires and give them to the timer
# The extraction takes the LEF's via resistance and gives each corner its
# scaled copy, as sign-off does; the flow's wire values come back after it
# for the estimates. Scenes named with a prefix and the corner (the shift
# mode's) read the corner's copy too, now and in read_extracted_scenes.
source [file join [file dirname [info script]] extraction.tcl]
proc read_extracted {name {prefixes {}}} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set_lef_via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  set_wire_values
  set ::extracted_spefs [corner_spefs $spef]
  read_extracted_scenes [concat {""} $prefixes]
}

proc read_extracted_scenes {prefixes} {
  dict for {corner copy} $::extracted_spefs {
    foreach prefix $prefixes {
      read_spef -corner $prefix$corner $copy
    }
  }
}

# Write the figures of a stage for the run table
proc write_figures {stage figures} {
  set handle [open $::env(REPORTS_DIR)/${stage}_metrics.txt w]
  dict for {key value} $figures {
    puts $handle "$key $value"
  }
  close $handle
}
