# Revision 1 ECO: patch, spares, repair and routing

set ::env(REV1_INPUT_DB) $::env(REV1_START_DB)
source [file join [file dirname [info script]] rev1_setup.tcl]
set start_states [instance_states]
set start_names [dict create]
dict for {name state} $start_states {
  dict set start_names $name 1
}

# Time the start under its own extraction
read_extracted_rev1 start
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
slack_figures rev1 "kit-update layout"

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

# Registers by their RTL name
# Synthesis names each register cell after the RTL register with a suffix
# for its kind, such as u_regs.count_low[0][3]$_DFFE_PP0P_.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^([^$]+)\$_[A-Z0-9_]+$} [$inst getName] -> register]} {
    dict set registers [string map {\\ {}} $register] $inst
  }
}
proc register_cell {name} {
  if {![dict exists $::registers $name]} {
    error "rev1: no register $name in the database"
  }
  return [dict get $::registers $name]
}

# Output net of a register, checked for the polarity it stores
# A register that leaves reset at 1 is a reset-to-0 cell holding the
# complement (suffix _PP1_), so its net carries the inverted value.
proc register_net {name polarity} {
  set cell [register_cell $name]
  set inverted [string match {*_PP1_} [$cell getName]]
  if {$inverted != ($polarity eq "inverted")} {
    error "rev1: [$cell getName] does not store the $polarity value"
  }
  return [[$cell findITerm Q] getNet]
}

# Net that a port drives into the logic, behind its input buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Place a new cell at the mean place of the other pins on its nets
set patch_cells {}
proc place_at_pins {inst} {
  set xs {}
  set ys {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [[$other getInst] getPlacementStatus] ne "NONE"} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq {}} {
    error "rev1: [$inst getName] has no placed neighbour"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Add a cell of the patch, its pins given as pin and net pairs
proc add_cell {master name connections} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "rev1: could not add $name"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::patch_cells $inst
  return $inst
}

# Add a gate whose output is a new net named after it
proc add_gate {master name connections output} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
  add_cell $master $name [dict replace $connections $output $net]
  return $net
}

# Put a gate between a register's data pin and its next-state net
proc gate_data_pin {register master name connections old_pin output} {
  set data [[register_cell $register] findITerm D]
  set next_state [$data getNet]
  $data disconnect
  set net [add_gate $master $name [dict replace $connections $old_pin $next_state] $output]
  $data connect $net
  set gate [lindex $::patch_cells end]
  $gate setLocation {*}[[register_cell $register] getLocation]
  $gate setPlacementStatus PLACED
  return $net
}

# Core side: the request words and the served cycle
set request_write [register_net u_ring.request_write true]
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [register_net "u_ring.request_addr\[$bit\]" true]
}
set core_ready [register_net u_regs.core_ready true]
set core_acknowledge [register_net u_regs.core_acknowledge true]
set request_seen_n [register_net u_sync_request.q inverted]
set ring_alive_n [register_net u_sync_ring_alive.q inverted]

# Decode the clearing writes
# serve = core_ready & ~core_acknowledge & request seen & ring alive, and a
# clear is a served write to 0x20 + i.
set serve_wait [add_gate sg13g2_nor3_1 rev1_serve_wait [dict create A $core_acknowledge B $request_seen_n C $ring_alive_n] Y]
set serve [add_gate sg13g2_and2_1 rev1_serve [dict create A $core_ready B $serve_wait] X]
set counter_page [add_gate sg13g2_nor4_1 rev1_counter_page \
  [dict create A $address(7) B $address(6) C $address(4) D $address(3)] Y]
set clear_any [add_gate sg13g2_and4_1 rev1_clear_any \
  [dict create A $serve B $request_write C $address(5) D $counter_page] X]
for {set bit 0} {$bit < 3} {incr bit} {
  set address_n($bit) [add_gate sg13g2_inv_1 rev1_address_n_$bit [dict create A $address($bit)] Y]
}
for {set counter 0} {$counter < 5} {incr counter} {
  set select {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend select [expr {($counter >> $bit) & 1 ? $address($bit) : $address_n($bit)}]
  }
  set clear($counter) [add_gate sg13g2_and4_1 rev1_clear_$counter \
    [dict create A $clear_any B [lindex $select 0] C [lindex $select 1] D [lindex $select 2]] X]
}

# Clear each counter register ahead of its data pin
# Bit 0 of the lower half takes the event of the clearing cycle; every other
# bit and the pending carry become 0.
set events {u_intake.count_bad_word u_stepper.count_out_of_order u_stepper.count_list_drop
            u_writer.count_line u_writer.count_band}
for {set counter 0} {$counter < 5} {incr counter} {
  set event [register_net [lindex $events $counter] true]
  gate_data_pin "u_regs.count_low\[$counter\]\[0\]" sg13g2_mux2_1 rev1_count_low_${counter}_0 \
    [dict create A1 $event S $clear($counter)] A0 X
  for {set bit 1} {$bit < 16} {incr bit} {
    gate_data_pin "u_regs.count_low\[$counter\]\[$bit\]" sg13g2_nor2b_1 rev1_count_low_${counter}_$bit \
      [dict create A $clear($counter)] B_N Y
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    gate_data_pin "u_regs.count_high\[$counter\]\[$bit\]" sg13g2_nor2b_1 rev1_count_high_${counter}_$bit \
      [dict create A $clear($counter)] B_N Y
  }
  gate_data_pin "u_regs.count_carry\[$counter\]" sg13g2_nor2b_1 rev1_count_carry_$counter \
    [dict create A $clear($counter)] B_N Y
}

# Answer a write to a counter like a read
# The core side of the register block sees request_write only where the
# request is not for a counter. Every core function of request_write (the
# BG_COLOR write, the answer's error and its data select) is then that of
# revision 1, since a counter address never selects BG_COLOR. The ring side
# and the scan chain keep the register's own net.
set low_pair [add_gate sg13g2_or2_1 rev1_address_low_pair [dict create A $address(1) B $address(0)] X]
set counter_range [add_gate sg13g2_nand2_1 rev1_counter_range [dict create A $address(2) B $low_pair] Y]
set counter_address [add_gate sg13g2_and3_1 rev1_counter_address \
  [dict create A $address(5) B $counter_page C $counter_range] X]
set answer_write [odb::dbNet_create $block rev1_answer_write_out]

# Find the core-side loads by the registers they reach
proc reached_registers {pin} {
  set found [dict create]
  set queue [list $pin]
  set seen [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue current]
    set inst [$current getInst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] getType] eq "BLOCK" || [$inst findITerm CLK] ne "NULL"
        || [$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
      dict set found [$inst getName] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend queue $load
          }
        }
      }
    }
  }
  return [dict keys $found]
}
# Move the core-side loads of a net to its revision 1 counterpart
# A buffer or inverter that feeds both sides keeps its ring-side loads, and
# its core-side loads move to a counterpart of its own output.
set moved_loads 0
proc move_core_loads {net counterpart} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || [[$load getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set inst [$load getInst]
    if {[string match rev1_* [$inst getName]]} {
      continue
    }
    set sides [dict create]
    foreach register [reached_registers $load] {
      if {[string match u_ring.* $register]} {
        dict set sides ring 1
      } elseif {[string match u_regs.* $register]} {
        dict set sides core 1
      } else {
        error "rev1: request_write reaches $register, outside the register block and the ring node"
      }
    }
    set pin [$inst getName]/[[$load getMTerm] getName]
    if {[dict keys $sides] eq "core"} {
      $load disconnect
      $load connect $counterpart
      incr ::moved_loads
      puts "rev1: core load $pin moved to [$counterpart getName]"
    } elseif {[dict size $sides] == 2} {
      set master [[$inst getMaster] getName]
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {[string match sg13g2_inv_* $master]} {
        set inverted [add_gate sg13g2_inv_1 [regsub {_out$} [$counterpart getName] {}]_n [dict create A $counterpart] Y]
        puts "rev1: $pin feeds both sides, its core loads follow [$inverted getName]"
        move_core_loads [$output getNet] $inverted
      } elseif {[string match sg13g2_buf_* $master]} {
        puts "rev1: $pin feeds both sides, its core loads follow [$counterpart getName]"
        move_core_loads [$output getNet] $counterpart
      } else {
        error "rev1: $pin reaches ring and core registers through a $master"
      }
    }
  }
}
move_core_loads $request_write $answer_write
if {$moved_loads == 0} {
  error "rev1: request_write has no core-side load"
}
add_cell sg13g2_nor2b_1 rev1_answer_write [dict create A $counter_address B_N $request_write Y $answer_write]

# Ring side: the local read of REVISION at 0x02
# A read request for this node (RING_NODE 1) at 0x02 answers in place with
# error 0 and the revision in bits 3:0.
foreach port {ring_in_valid ring_in_ack ring_in_write} {
  set ring($port) [port_net $port]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set ring(addr$bit) [port_net "ring_in_addr\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set ring(node$bit) [port_net "ring_in_node\[$bit\]"]
}
set revision_high [add_gate sg13g2_nor4_1 rev1_revision_high \
  [dict create A $ring(addr7) B $ring(addr6) C $ring(addr5) D $ring(addr4)] Y]
set revision_low [add_gate sg13g2_nor4_1 rev1_revision_low \
  [dict create A $ring(addr3) B $ring(addr2) C $ring(addr0) D $ring(ring_in_ack)] Y]
set revision_node [add_gate sg13g2_nor4_1 rev1_revision_node \
  [dict create A $ring(node3) B $ring(node2) C $ring(node1) D $ring(ring_in_write)] Y]
set revision_frame [add_gate sg13g2_and3_1 rev1_revision_frame \
  [dict create A $ring(addr1) B $ring(ring_in_valid) C $ring(node0)] X]
set revision_read [add_gate sg13g2_and4_1 rev1_revision_read \
  [dict create A $revision_high B $revision_low C $revision_node D $revision_frame] X]

# Drive each revision bit from a tie cell of its own
# The cell of the other value sits beside it with its output open, so that a
# metal-only change moves the bit's wire from one to the other.
set revision_value 1
for {set bit 0} {$bit < 4} {incr bit} {
  set value [expr {($revision_value >> $bit) & 1}]
  set net [odb::dbNet_create $block rev1_revision_bit_$bit]
  foreach level {hi lo} {
    set name "u_ring.revision_bit${bit}_$level"
    set master [expr {$level eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {$level eq "hi" ? "L_HI" : "L_LO"}]
    set connections [expr {($level eq "hi") == $value ? [dict create $output $net] : [dict create]}]
    set tie_cell($bit,$level) [add_cell $master $name $connections]
  }
  set revision_bit($bit) $net
}

# Answer the read in the leaving frame
for {set bit 0} {$bit < 32} {incr bit} {
  set register "u_ring.ring_out_data\[$bit\]"
  if {$bit < 4} {
    gate_data_pin $register sg13g2_mux2_1 rev1_ring_out_data_$bit \
      [dict create A1 $revision_bit($bit) S $revision_read] A0 X
  } else {
    gate_data_pin $register sg13g2_nor2b_1 rev1_ring_out_data_$bit [dict create A $revision_read] B_N Y
  }
}
gate_data_pin u_ring.ring_out_error sg13g2_nor2b_1 rev1_ring_out_error [dict create A $revision_read] B_N Y

# Place the patch beside the pins it joins
# Each tie cell of the other value goes beside its revision cell.
foreach inst $patch_cells {
  if {[$inst getPlacementStatus] eq "NONE" && ![string match u_ring.revision_bit* [$inst getName]]} {
    place_at_pins $inst
  }
}
for {set bit 0} {$bit < 4} {incr bit} {
  set value [expr {($revision_value >> $bit) & 1}]
  set driver [expr {$value ? $tie_cell($bit,hi) : $tie_cell($bit,lo)}]
  set other [expr {$value ? $tie_cell($bit,lo) : $tie_cell($bit,hi)}]
  place_at_pins $driver
  lassign [$driver getLocation] x y
  $other setLocation $x $y
  $other setPlacementStatus PLACED
  foreach inst [list $driver $other] {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Buffer the nets that reach 33 registers
# Each clear and the revision read drive one gate per register, against the
# kit's fanout limit of 8. The loads are split by place, halving along the
# longer side, into groups of at most 8, each behind a buffer of its own.
proc split_by_place {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [[$pin getInst] getLocation] $axis]}]]
  set half [expr {([llength $sorted] + 1) / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_by_place $first $limit] [split_by_place $second $limit]]
}
set fanout_buffers 0
foreach net [concat [lmap counter {0 1 2 3 4} {set clear($counter)}] [list $revision_read]] {
  set loads [lsearch -all -inline -not [$net getITerms] [lindex [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]]
  set group 0
  foreach pins [split_by_place $loads 8] {
    set base [regsub {_out$} [$net getName] {}]
    set branch [odb::dbNet_create $block ${base}_branch_$group]
    foreach pin $pins {
      $pin disconnect
      $pin connect $branch
    }
    set buffer [add_cell sg13g2_buf_2 ${base}_buffer_$group [dict create A $net X $branch]]
    set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
    set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    incr group
    incr fanout_buffers
  }
  puts "rev1: [$net getName] drives [llength $loads] gates through $group buffers"
}

# Keep every net that the patch loads within the fanout limit
# The new loads move behind a buffer of their own, with as many of the
# net's other loads, nearest first, as bring the net back to the limit.
proc keep_fanout {net limit} {
  set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  set excess [expr {[llength $loads] - $limit + 1}]
  if {$excess <= 1} {
    return
  }
  set moving [lmap pin $loads {expr {[string match rev1_* [[$pin getInst] getName]] ? $pin : [continue]}}]
  set centre $moving
  if {$centre eq {}} {
    set centre $loads
  }
  set xs [lmap pin $centre {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $centre {lindex [[$pin getInst] getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set others {}
  foreach pin $loads {
    if {$pin ni $moving && [[$pin getMTerm] getName] ni {SCD SCE}} {
      lassign [[$pin getInst] getLocation] px py
      lappend others [list $pin [expr {abs($px - $x) + abs($py - $y)}]]
    }
  }
  foreach entry [lsort -integer -index 1 $others] {
    if {[llength $moving] >= $excess} {
      break
    }
    lappend moving [lindex $entry 0]
  }
  if {[llength $moving] < $excess || [llength $moving] > $limit} {
    error "rev1: [$net getName] has [llength $loads] loads, which one buffer cannot bring within $limit"
  }
  set branch [odb::dbNet_create [ord::get_db_block] rev1_fanout_${::fanout_count}_out]
  foreach pin $moving {
    $pin disconnect
    $pin connect $branch
  }
  set buffer [add_cell sg13g2_buf_2 rev1_fanout_$::fanout_count [dict create A $net X $branch]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ::fanout_count
  puts "rev1: [$net getName] keeps [expr {[llength $loads] - [llength $moving] + 1}] loads, [llength $moving] behind [$buffer getName]"
}
set fanout_count 0
set patch_nets [dict create]
foreach inst $patch_cells {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set patch_nets [$net getName] $net
    }
  }
}
dict for {name net} $patch_nets {
  keep_fanout $net 8
}
puts "rev1: patch of [llength $patch_cells] cells, $moved_loads core loads of request_write moved"

# Plant the spare groups in the free sites
source $::env(REV1_SPARES_SCRIPT)

# Legalize only the new cells
# Every cell of the start is locked, so it keeps its place and its routes.
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_names [$inst getName]]
        && [[$inst getMaster] getName] eq [lindex [dict get $::start_states [$inst getName]] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new
write_db $rev1_dir/1_patch.odb
puts "stage rev1 patch written"

# Time the patch on the extracted wires of the start
# Nets that the patch changed are estimated from their places.
report_electrical "patched, placed"
foreach kind {max_slew max_capacitance max_fanout} {
  report_check_types -$kind -violators
}
slack_figures rev1 "patched, placed"

# Repair hold to the margin at the ends that miss it
proc repair_hold {round} {
  set margin $::env(ECO_HOLD_MARGIN)
  set ends {}
  dict for {label scene} $::hold_scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [list {*}$label [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  set before [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin $margin -hold_missed_only -skip_pin_swap -skip_gate_cloning
  set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
  puts [format "rev1: hold round %s, %d ends under the %.3f ns margin, %d cells added" \
    $round [llength $ends] $margin $added]
  foreach end $ends {
    lassign $end mode corner pin slack
    set after [hold_slack [dict get $::hold_scenes [list $mode $corner]] $pin]
    puts [format "rev1: hold end round=%s mode=%s corner=%s pin=%s slack=%.4f after=%.4f" \
      $round $mode $corner $pin $slack $after]
    lappend ::hold_repairs [list $round $mode $corner $pin $slack $after]
  }
}
set hold_repairs {}
repair_hold placed
legalize_new
write_db $rev1_dir/2_repair.odb
puts "stage rev1 repair written"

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
    puts "rev1: removed $name"
  } elseif {[lrange $state 1 2] ne [$inst getLocation]} {
    incr moved
    puts "rev1: moved $name"
  }
}
puts "rev1: $removed cells removed, $moved cells moved"
if {$moved > 0} {
  error "rev1: $moved cells of the start moved"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rev1: [dict size $touched] nets to route again"
global_route -end_incremental

# Route the changed nets
set violations $rev1_dir/route_drc.rpt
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
  set antennas [check_antennas -report_file $rev1_dir/antenna.rpt]
  puts "rev1: antenna round $round, $antennas violations"
  if {$antennas == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 20
  legalize_new
  route_changes
}
write_db $rev1_dir/3_route.odb
puts "stage rev1 route written"

# Repair the hold that the new routes moved, up to two rounds
read_extracted_rev1 routed
slack_figures rev1 "routed"
for {set round 1} {$round <= 2} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(ECO_HOLD_MARGIN)
      && [sta::time_sta_ui [sta::worst_slack_cmd max]] >= 0.0} {
    break
  }
  global_route -start_incremental
  repair_hold routed$round
  legalize_new
  global_route -end_incremental
  route_changes
  read_extracted_rev1 routed
  slack_figures rev1 "after hold round $round"
}

# Write the repaired ends
set handle [open $rev1_dir/hold_repair.txt w]
puts $handle "Hold repair of revision 1 against a margin of $::env(ECO_HOLD_MARGIN) ns, written by flow/rev1.tcl (make rev1)"
puts $handle "Slacks in ns: before the repair and after it"
puts $handle ""
puts $handle [format "%-9s %-5s %-6s %7s %7s  %s" round mode corner before after endpoint]
foreach repair $hold_repairs {
  lassign $repair round mode corner pin before after
  puts $handle [format "%-9s %-5s %-6s %7.4f %7.4f  %s" $round $mode $corner $before $after $pin]
}
if {$hold_repairs eq {}} {
  puts $handle "(no end under the margin)"
}
close $handle
write_db $rev1_dir/4_hold.odb
puts "stage rev1 hold written"
