# Scan stitch

source [file join [file dirname [info script]] setup.tcl]
read_stage 4_global_place
set block [ord::get_db_block]

# Trace a clock pin back to its port through buffers, inverters and gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "scan_stitch: [[$iterm getInst] getName] has an open clock"
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list [$term getName] $inverted]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "scan_stitch: no driver on clock net [$net getName]"
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] != 1} {
        error "scan_stitch: cannot trace the clock through [$driver getName]"
      }
      set next [lindex $inputs 0]
      set cell [lindex [get_lib_cells */[[$driver getMaster] getName]] 0]
      set output [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0]
      if {[string index [get_property $output function] 0] eq "!"} {
        set inverted [expr {!$inverted}]
      }
    }
    set net [$next getNet]
  }
  error "scan_stitch: clock of [[$iterm getInst] getName] is too deep"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order units up the left half of a strip and down the right half, in bands
# that alternate direction, so both ends of a chain come back to the south
# edge where its ports are.
proc order_strip {units band} {
  set by_x [lsort -real -index 1 $units]
  set half [expr {[llength $by_x] / 2}]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {int([lindex $unit 2] / $band)}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      set turn [expr {!$turn}]
      lappend ordered {*}$row
    }
  }
  return $ordered
}

# Sort every flop into its clock domain
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set falling 0
foreach flop $flops {
  lassign [clock_source [$flop findITerm CLK]] port inverted
  dict set domain_of $flop $port
  dict set inverted_of $flop $inverted
  incr falling $inverted
}
puts "scan_stitch: [llength $flops] flops, $falling on a falling edge"

# Keep each synchronizer's first stage right before its second stage
# A chain then never ends on a first stage, and the first stage drives only
# its own second stage.
set follower [dict create]
foreach flop $flops {
  if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [$flop getName]]} {
    continue
  }
  set seconds {}
  foreach pin [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$pin getMTerm] getName] eq "D" && [[[$pin getInst] getMaster] findMTerm SCD] ne "NULL"} {
      lappend seconds [$pin getInst]
    }
  }
  if {[llength $seconds] != 1} {
    error "scan_stitch: first stage [$flop getName] feeds [llength $seconds] flops"
  }
  dict set follower $flop [lindex $seconds 0]
}
set followers [dict values $follower]
puts "scan_stitch: [dict size $follower] synchronizer first stages"

# Release the nets between the stages while the chains are stitched
# Each first stage's output also feeds its second stage's scan input. The
# nets are kept from repair again afterwards.
foreach first [dict keys $follower] {
  [[$first findITerm Q] getNet] setDoNotTouch 0
}

# Build units: a flop, or a first stage with its second
set units [dict create]
foreach flop $flops {
  if {$flop in $followers} {
    continue
  }
  set members [list $flop]
  if {[dict exists $follower $flop]} {
    lappend members [dict get $follower $flop]
  }
  lassign [location $flop] x y
  set port [dict get $domain_of $flop]
  foreach member $members {
    if {[dict get $domain_of $member] ne $port} {
      error "scan_stitch: [$member getName] and [$flop getName] are on different clocks"
    }
  }
  # Falling-edge flops go first, so that each of them hands over to a
  # rising-edge flop half a cycle later.
  set edge_rank [expr {[dict get $inverted_of $flop] ? 0 : 1}]
  dict lappend units $port [list $members $x $y $edge_rank]
}

# Split each domain into chains of equal length by strips in x
set chains {}
set chained 0
foreach {port first count} $::env(SCAN_CHAINS) {
  if {![dict exists $units $port]} {
    error "scan_stitch: no flop on $port"
  }
  set domain_units [lsort -real -index 1 [dict get $units $port]]
  set total 0
  foreach unit $domain_units {
    incr total [llength [lindex $unit 0]]
  }
  set target [expr {double($total) / $count}]
  set strip {}
  set filled 0
  set index $first
  foreach unit $domain_units {
    lappend strip $unit
    incr filled [llength [lindex $unit 0]]
    if {$filled >= ($index - $first + 1) * $target - 0.5 && $index < $first + $count - 1} {
      dict set chains $index [list $port $strip]
      set strip {}
      incr index
    }
  }
  dict set chains $index [list $port $strip]
  dict unset units $port
}
if {[dict size $units] != 0} {
  error "scan_stitch: flops on clocks without chains: [dict keys $units]"
}

# Connect scan_in, each flop's Q to the next SCD, and the last Q to scan_out
proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# Tell whether a flop's reset pin comes from logic rather than a tie cell
# Placement may have buffered the tie nets, so look through buffers and
# inverters.
proc has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match *tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {index entry} $chains {
  lassign $entry port strip
  set ordered {}
  foreach rank {0 1} {
    set part [lsearch -all -inline -index 3 $strip $rank]
    foreach unit [order_strip $part $::env(SCAN_BAND)] {
      lappend ordered {*}[lindex $unit 0]
    }
  }
  # End the chain on a flop with a working reset
  # scan_out shows the last flop in the functional mode too, so a flop whose
  # reset pin is tied would leave the port unknown after reset.
  for {set position [expr {[llength $ordered] - 1}]} {$position >= 0} {incr position -1} {
    set flop [lindex $ordered $position]
    if {[dict exists $follower $flop] || $flop in $followers} {
      continue
    }
    if {[has_reset $flop]} {
      set ordered [concat [lreplace $ordered $position $position] [list $flop]]
      break
    }
  }
  if {$position < 0} {
    error "scan_stitch: chain $index has no flop with a working reset"
  }

  set previous [port_net $block "$::env(SCAN_IN_PORT)\[$index\]"]
  foreach flop $ordered {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $block $flop]
  }

  # Move scan_out off its tie cell onto the last flop
  set term [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    set loads 0
    foreach pin [$old getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach pin [$old getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $term connect $previous

  set last [lindex $ordered end]
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]]} {
    error "scan_stitch: chain $index ends on first stage [$last getName]"
  }
  incr chained [llength $ordered]
  puts $report "chain $index clock $port length [llength $ordered] first [[lindex $ordered 0] getName] last [$last getName]"
  puts "scan_stitch: chain $index on $port, [llength $ordered] flops"
}
close $report
if {$chained != [llength $flops]} {
  error "scan_stitch: $chained of [llength $flops] flops chained"
}

foreach first [dict keys $follower] {
  [[$first findITerm Q] getNet] setDoNotTouch 1
}

write_stage 5_scan_stitch -def
