# SRAM clock lead
#
# The tree builder clocks each SRAM with the flops of its cluster, and its
# default left the macros 0.03 to 0.09 ns ahead of their capture registers
# (run g02). The plan reads each macro's setup slack after the tree: its read
# (clock pin to capture registers) and the paths of its input latches into
# its pins, which run in the half cycle after the falling edge. A lead L gives
# the read L more and takes L from the inputs. Each macro gets the extra lead
# that brings its read to SRAM_READ_MARGIN, no more than keeps its inputs at
# that margin and its whole lead within SRAM_LEAD_MAX. The lead is made by
# clocking the macro from a buffer of its own on a net higher up its branch
# of the tree, the one whose arrival comes nearest to the planned one without
# passing it, among nets that can take one more load.

proc sram_clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc sram_worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {$paths eq {}} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Arrival of the rising edge at the input of each driver up the branch, with
# the net that the driver's input sits on
proc sram_branch {iterm} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set input_net [$input getNet]
    lappend branch [list $input_net [sram_clock_arrival "[$cell getName]/A"]]
    set net $input_net
  }
  return $branch
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc plan_sram_leads {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set lead_max $::env(SRAM_LEAD_MAX)
  set margin $::env(SRAM_READ_MARGIN)
  set buffer_master [[ord::get_db] findMaster $::env(SRAM_LEAD_BUFFER)]

  # Latest clock arrival at a register, which bounds how early a macro's
  # clock may come within the skew limit
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  set earliest_allowed [expr {$latest - $::env(CLOCK_SKEW_MAX) + $::env(SRAM_SKEW_MARGIN)}]
  puts [format "cts: latest register clock %.3f ns, SRAM clocks no earlier than %.3f ns" $latest $earliest_allowed]
  set report [open $::env(REPORTS_DIR)/7_cts_sram_lead.txt w]
  puts $report "# macro, read slack, input slack, lead before (ns), extra lead planned, tap net, tap arrival"
  set index 0
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match RM_IHPSG13* [[$macro getMaster] getName]]} {
      continue
    }
    set name [$macro getName]
    set wrapper [string range $name 0 end-[string length ".u_macro"]]
    set clock_pin [$macro findITerm A_CLK]
    set arrival [sram_clock_arrival $name/A_CLK]
    set capture [get_pins -quiet "$wrapper.rdata*/CLK"]
    set capture_arrivals [lmap pin $capture {get_property $pin arrival_max_rise}]
    set capture_mean [expr {[tcl::mathop::+ {*}$capture_arrivals] / [llength $capture_arrivals]}]
    set lead [expr {$capture_mean - $arrival}]
    set read [sram_worst_slack -from [get_pins $name/A_CLK]]
    set inputs [sram_worst_slack -to [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
    if {$read eq "" || $inputs eq ""} {
      error "sram_lead: no timed read or input path at $name"
    }
    # The extra lead that the read needs, and what the inputs and the budget allow
    set wanted [expr {max(0.0, $margin - $read)}]
    set allowed [expr {min($lead_max - max($lead, 0.0), $inputs - $margin, $arrival - $earliest_allowed)}]
    set extra [expr {max(0.0, min($wanted, $allowed))}]
    set tap_name "-"
    set tap_arrival $arrival
    if {$extra > 0.01} {
      # The leaf stage's delay comes again behind the new buffer, so the gain
      # of tapping a net is the difference in arrival at the drivers' inputs.
      set branch [sram_branch $clock_pin]
      set leaf_input [lindex $branch 0 1]
      set tap ""
      foreach step [lrange $branch 1 end] {
        lassign $step net at
        set gain [expr {$leaf_input - $at}]
        if {$gain > $extra + 0.02} {
          break
        }
        if {[net_loads $net] < 8} {
          set tap $net
          set tap_arrival $at
          set tap_gain $gain
        }
      }
      if {$tap ne ""} {
        set tap_name [$tap getName]
        set cell [odb::dbInst_create $block $buffer_master sram_lead_buffer_$index]
        set clock_net [odb::dbNet_create $block sram_lead_net_$index]
        $clock_net setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $clock_net
        [$cell findITerm A] connect $tap
        [$cell findITerm X] connect $clock_net
        set box [$clock_pin getBBox]
        set box_macro [$macro getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] < ([$box_macro yMin] + [$box_macro yMax]) / 2} {
          set y [expr {[$box_macro yMin] - 8 * $unit - [$buffer_master getHeight]}]
        } else {
          set y [expr {[$box_macro yMax] + 8 * $unit}]
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr index
      } else {
        set extra 0.0
      }
    }
    set line [format "%s %.3f %.3f %.3f %.3f %s %.3f" $wrapper $read $inputs $lead $extra $tap_name $tap_arrival]
    puts $report $line
    puts "cts: SRAM lead $line"
  }
  close $report
  if {$index} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $index SRAM clocks moved up their branch"
}
