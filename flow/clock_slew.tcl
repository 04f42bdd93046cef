# Clock-pin slew at the typical corner
#
# Sign-off holds every clock pin to 150 ps of slew at the typical corner. The
# flow's repairs hold slews to the Liberty's limits, which lie far above that,
# and the tree builder leaves some leaf nets with sinks in two groups far
# apart: in run h02 one leaf buffer of the derivative drove four flops beside
# it and four 160 um away (176 ps at the far ones), and one of the 133 MHz
# grade drove three SRAM input latches beside it and a fourth 230 um away
# (218 ps). The placement estimate gave the second net a fifth of its
# extracted wire capacitance, so the miss shows only on the routed wires.
# Here the far group of such a net gets a buffer of its own, placed among
# it. The procedures expect the routed wires to be extracted at the typical
# corner (scene typ).

# The clock pins of the flops and latches, by net: the loads of the nets from
# each clock's source through buffers, inverters and clock gates. The clock
# gates' and the SRAMs' own clock pins are left out, as sign-off's count is
# (13,891 pins on the 133 MHz grade in run h02, its flops and latches); the
# Liberty's limits hold those.
proc clock_sink_pins {} {
  set sinks [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [get_nets -of_objects $source]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
          || [string match sg13g2_*lgcp_* $master]} {
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend pending [get_nets -of_objects $output]
        }
      } elseif {![string match RM_IHPSG13_* $master]} {
        dict lappend sinks $name $pin
      }
    }
  }
  return $sinks
}

# The greatest rising or falling slew at a pin in one scene, in ns
proc pin_slew_ns {pin scene} {
  sta::redirect_string_begin
  report_slews -corner $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\s+([0-9.]+):([0-9.]+)\s+v\s+([0-9.]+):([0-9.]+)} $text -> a b c d]} {
    error "clock_slew: no slew read at [get_full_name $pin]: $text"
  }
  return [tcl::mathfunc::max $a $b $c $d]
}

# The clock pins over the target, as a dict of net name to pins, and the
# worst slew seen
proc clock_pins_over {target} {
  set over [dict create]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {net pins} [clock_sink_pins] {
    foreach pin $pins {
      incr count
      set slew [pin_slew_ns $pin typ]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $target} {
        dict lappend over $net $pin
      }
    }
  }
  if {$count == 0} {
    error "clock_slew: no clock pin found"
  }
  return [dict create over $over worst $worst worst_pin $worst_pin count $count]
}

# The centre of a pin's cell in microns
proc pin_place {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Give the far sinks of one clock net a buffer among them
# The sinks are ordered by their distance from the driver. Where the largest
# step between neighbours in that order is at least 40 um, the sinks beyond
# it are the far group; otherwise every sink is, and the buffer stands
# between the driver's long wire and the whole cluster.
proc split_clock_net {net_name} {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "clock_slew: $net_name has [llength $driver] drivers"
  }
  lassign [pin_place $driver] dx dy
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [pin_place $pin] x y
    lappend sinks [list $pin [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
  }
  set sinks [lsort -real -index 1 $sinks]
  set cut 0
  set step 0.0
  for {set i 1} {$i < [llength $sinks]} {incr i} {
    set gap [expr {[lindex $sinks $i 1] - [lindex $sinks [expr {$i - 1}] 1]}]
    if {$gap > $step} {
      set step $gap
      set cut $i
    }
  }
  if {$step < 40.0} {
    set cut 0
  }
  set far [lrange $sinks $cut end]
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach sink $far {
    lappend pins [lindex $sink 0]
    set sx [expr {$sx + [lindex $sink 2]}]
    set sy [expr {$sy + [lindex $sink 3]}]
  }
  set place [list [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]]
  set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -location $place \
    -buffer_name clkslew_buf -net_name clkslew_net]
  puts [format "clock_slew: %s: %d of %d sinks behind %s at (%.1f, %.1f), %.1f um from the driver" \
    $net_name [llength $far] [llength $sinks] [get_full_name $buffer] {*}$place \
    [lindex $far 0 1]]
}
