# Kit-update ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set_thread_count $::env(NUM_CORES)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the updated Liberty at every corner
# The shift mode gets a scene of its own at each corner, as in detailed routing.
proc corner_libraries {corner} {
  set libraries [list $::env(ECO_LIB_DIR)/sg13g2_stdcell_[dict get $::env(CORNER_SUFFIX_$corner) stdcell].lib]
  foreach master $::env(MACRO_MASTERS) {
    lappend libraries $::env(SRAM_DIR)/lib/${master}_[dict get $::env(CORNER_SUFFIX_$corner) sram].lib
  }
  return $libraries
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# Keep the kit's exclusions and the banned cells out of every repair
proc read_names {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend names $name
    }
  }
  close $handle
  return $names
}
set banned [read_names $::env(BANNED_CELLS_FILE)]
set_dont_use [concat [read_names $::env(DONT_USE_FILE)] $banned]

# Load the frozen database in both modes
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source $::env(ECO_WIRE_RC_FILE)
set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}

# Read the via resistance of the updated technology LEF
set cut_resistance [dict create]
set handle [open $::env(ECO_TECH_LEF)]
set layer ""
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $handle
foreach via {Via1 Via2 Via3 Via4} {
  if {![dict exists $cut_resistance $via]} {
    error "eco: no resistance for $via in $::env(ECO_TECH_LEF)"
  }
}
puts "eco: via resistance for extraction from the technology LEF: $cut_resistance"

# Extract with the raised capacitance, for each corner
# The flow's wire values leave a tenth of the LEF's resistance on each via in
# the database, so the extraction takes the LEF's values and the flow's are
# put back after it. Sign-off times slow with 1.12 and fast with 0.88 times
# the rules' capacitance. read_spef -corner reaches only the scene of that
# name, so each shift scene reads its corner's copy too.
set capacitance_scale $::env(RCX_CORNER_SCALE)
proc read_extracted_eco {name} {
  set technology [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$technology findLayer $layer] setResistance $ohms
  }
  set spef $::eco_dir/$name.spef
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  source $::env(ECO_WIRE_RC_FILE)

  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner $::env(CORNERS) {
    set scale [dict get $::capacitance_scale $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "eco: $spef has no capacitance unit of 1 PF"
    }
    set corner_spef $::eco_dir/${name}_$corner.spef
    set handle [open $corner_spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $corner_spef
    read_spef -corner shift_$corner $corner_spef
    file delete $corner_spef
    puts "eco: $name parasitics at $corner, capacitance x $scale"
  }
}

# Count the changes against the frozen database
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $states
}

proc report_loops {label} {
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
      error "eco: loop $loop matches no register"
    }
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -sort_by_slack]
    if {$paths eq {}} {
      error "eco: loop $loop has no timed path"
    }
    puts [format "eco: %s, loop %s slack %.3f ns" $label $loop [get_property [lindex $paths 0] slack]]
  }
}

proc report_electrical {label} {
  foreach {kind command} {slew sta::max_slew_violation_count capacitance sta::max_capacitance_violation_count
                          fanout sta::max_fanout_violation_count} {
    puts "eco: $label, $kind misses [$command]"
  }
}

# Time the frozen layout under the updated kit
read_extracted_eco before

# Read the constraints again on the extracted tree
# The port budgets count from the register at the mean clock arrival, which
# the SDC picks when it is read. Picked before extraction, it hid part of the
# input hold that sign-off sees at the fast corner.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
slack_figures eco "frozen layout, updated kit"
report_loops "frozen layout, updated kit"
report_electrical "frozen layout, updated kit"
price_banned_cells eco
set start_states [instance_states]

# Take the fill out and open the routes for incremental changes
remove_fillers
set layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
if {$::env(CLOCK_ROUTING_LAYERS) ne ""} {
  lappend layers -clock $::env(CLOCK_ROUTING_LAYERS)
}
set_routing_layers {*}$layers
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Replace each banned AND-OR-INVERT by an a22oi_1 and a nor2b_1
# Y = !(A1 A2 + B1 B2 + C1) is the nor2b_1 of C1 with the a22oi_1's output,
# which the nor2b_1 takes on its inverted input.
set aoi [[ord::get_db] findMaster sg13g2_a22oi_1]
set nor [[ord::get_db] findMaster sg13g2_nor2b_1]
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_a221oi_1"} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {A1 A2 B1 B2 C1 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set middle [odb::dbNet_create $block eco_${name}_n]
  set first [odb::dbInst_create $block $aoi eco_${name}_aoi]
  set second [odb::dbInst_create $block $nor eco_${name}_nor]
  odb::dbInst_destroy $inst
  foreach pin {A1 A2 B1 B2} {
    [$first findITerm $pin] connect [dict get $nets $pin]
  }
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect [dict get $nets C1]
  [$second findITerm B_N] connect $middle
  [$second findITerm Y] connect [dict get $nets Y]
  foreach new [list $first $second] {
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
  }
  incr replaced
}
puts "eco: replaced $replaced sg13g2_a221oi_1 by sg13g2_a22oi_1 and sg13g2_nor2b_1"

# Swap each banned delay cell for a buffer of the same pins
# Hold repair below makes up the delay that the path loses.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned && [string match "sg13g2_dlygate*" $master]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
    incr swapped
  }
}
puts "eco: swapped $swapped delay cells for sg13g2_buf_1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    error "eco: [$inst getName] is still a banned [[$inst getMaster] getName]"
  }
}

# Hold ends under the margin, by mode and corner
set hold_scenes [dict create]
foreach corner $::env(CORNERS) {
  dict set hold_scenes [list func $corner] $corner
  dict set hold_scenes [list shift $corner] shift_$corner
}
proc hold_slack {scene pin} {
  set paths [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin] -endpoint_path_count 1]
  if {$paths eq {}} {
    error "eco: $pin has no hold path in scene $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# Repair hold to the margin, and name each end that it repairs
# Left to itself the repair also pads ends that already meet the margin (47
# buffers for one end in run e01), so it is held to the ends that miss. Each
# end is given with the new cells on its paths, and a new cell that reaches
# no such end is reported.
set hold_repairs {}
set hold_rounds {}
proc repair_hold {round} {
  set margin $::env(ECO_HOLD_MARGIN)
  set ends {}
  dict for {label scene} $::hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [list {*}$label [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }

  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_pin_swap -skip_gate_cloning

  # Find the ends that each new cell delays
  set new_cells {}
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $names $name]} {
      lappend new_cells $name
    } elseif {[dict get $names $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  set on_path [dict create]
  set reached [dict create]
  foreach name $new_cells {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach end $ends {
      lassign $end mode corner pin
      set scene [dict get $::hold_scenes [list $mode $corner]]
      if {[find_timing_paths -path_delay min -scenes $scene -through $outputs -to [get_pins $pin]] ne {}} {
        dict lappend on_path [list $mode $corner $pin] $name
        dict set reached $name 1
      }
    }
  }

  # Report each end under the margin
  puts [format "eco: hold round %s, %d ends under the %.3f ns margin, %d new cells, %d resized" \
    $round [llength $ends] $margin [llength $new_cells] $resized]
  foreach end $ends {
    lassign $end mode corner pin before
    set after [hold_slack [dict get $::hold_scenes [list $mode $corner]] $pin]
    set cells {}
    if {[dict exists $on_path [list $mode $corner $pin]]} {
      foreach name [dict get $on_path [list $mode $corner $pin]] {
        lappend cells $name:[[[[ord::get_db_block] findInst $name] getMaster] getName]
      }
    }
    puts [format "eco: hold end round=%s mode=%s corner=%s pin=%s slack=%.4f deficit=%.4f after=%.4f added=%.4f cells=%s" \
      $round $mode $corner $pin $before [expr {$margin - $before}] $after [expr {$after - $before}] \
      [expr {$cells eq {} ? "none" : [join $cells ,]}]]
    lappend ::hold_repairs [list $round $mode $corner $pin $before $after [llength $cells]]
  }
  set stray {}
  foreach name $new_cells {
    if {![dict exists $reached $name]} {
      lappend stray $name
    }
  }
  puts "eco: hold round $round, [llength $stray] new cells on no end under the margin[expr {$stray eq {} ? {} : " ([join $stray ,])"}]"
  lappend ::hold_rounds [list $round [llength $ends] [llength $new_cells] $resized [llength $stray]]
}

# Repair the slew, capacitance and setup that the change and the raised capacitance broke, then hold
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_hold placed

# Legalize only the new and resized cells
# Every other cell is locked, so it keeps its place and its routes.
proc changed_instances {start_states} {
  set changed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start_states $name]
        || [lindex [dict get $start_states $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    }
  }
  return $changed
}
set changed [changed_instances $start_states]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[dict exists $start_states $name] && [dict get $start_states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
set moved 0
dict for {name state} $start_states {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[lrange $state 1 2] ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
puts "eco: $removed cells removed, $moved cells moved"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] new or resized cells, [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets
set violations $eco_dir/route_drc.rpt
proc route_changes {} {
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::violations \
    -verbose 1
}
route_changes

# Repair the antennas that the new routes made
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
  puts "eco: antenna round $round, $antennas violations"
  if {$antennas == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_placement
  route_changes
}

# Repair the hold that the new routes moved, up to two rounds
read_extracted_eco routed
slack_figures eco "routed"
for {set round 1} {$round <= 2} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(ECO_HOLD_MARGIN)
      && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  repair_hold routed$round
  set changed [changed_instances $start_states]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  route_changes
  read_extracted_eco routed
  slack_figures eco "after timing round $round"
}

# Count the router's violations
if {![file exists $violations]} {
  error "eco: the router wrote no violation report"
}
set handle [open $violations]
set count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $count router violations"

# Fill the gaps and join every supply pin
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set final_violations $eco_dir/final_drc.rpt
file delete $final_violations
drt::check_drc -output_file $final_violations
set handle [open $final_violations]
set final_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "eco: $final_count rule violations with fill"
set antennas [check_antennas -report_file $eco_dir/final_antenna.rpt]
puts "eco: $antennas antenna violations"

# Time the result and count the changes
read_extracted_eco final
set figures [slack_figures eco "final"]

# Write the repaired ends with their final slack
set handle [open $eco_dir/hold_repair.txt w]
puts $handle "Hold repair of the ECO against a margin of $::env(ECO_HOLD_MARGIN) ns, written by flow/eco.tcl (make eco)"
puts $handle "Slacks in ns: before the repair, after it on the placed cells, and final on the routed wires"
puts $handle ""
puts $handle [format "%-9s %-5s %-6s %7s %7s %7s %7s %7s %5s  %s" round mode corner before deficit after added final cells endpoint]
foreach repair $hold_repairs {
  lassign $repair round mode corner pin before after cells
  set final [hold_slack [dict get $hold_scenes [list $mode $corner]] $pin]
  puts [format "eco: hold end final round=%s mode=%s corner=%s pin=%s final=%.4f" $round $mode $corner $pin $final]
  puts $handle [format "%-9s %-5s %-6s %7.4f %7.4f %7.4f %7.4f %7.4f %5d  %s" $round $mode $corner $before \
    [expr {$::env(ECO_HOLD_MARGIN) - $before}] $after [expr {$after - $before}] $final $cells $pin]
}
if {$hold_repairs eq {}} {
  puts $handle "(no end under the margin)"
}
puts $handle ""
puts $handle [format "%-9s %5s %9s %7s %12s" round ends new_cells resized off_the_ends]
foreach summary $hold_rounds {
  puts $handle [format "%-9s %5d %9d %7d %12d" {*}$summary]
}
close $handle
report_loops "final"
report_electrical "final"
dict set figures drc $final_count
dict set figures antennas $antennas
dict set figures banned_priced [price_banned_cells eco]
set figures [dict merge $figures [area_figures]]
set handle [open $eco_dir/final_metrics.txt w]
dict for {key value} $figures {
  puts $handle "$key $value"
}
close $handle
report_checks -path_delay max -corner $::env(REPORT_CORNER) -group_path_count 5 -digits 3 > $eco_dir/final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $eco_dir/final_timing.rpt

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
puts "stage eco written"
