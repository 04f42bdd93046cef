# Insertion delay and skew

source [file join [file dirname [info script]] .. flow settings.tcl]
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set latency_limit $::env(CLOCK_LATENCY_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set early_limit $::env(CLOCK_SRAM_EARLY_LIMIT)
set failures {}

# Load one corner alone, so that every arrival is that corner's
# CLOCK_LIB_DIR and CLOCK_RULES give the kit update's views for the ECO
# database; the 133 MHz grade's come with the flow settings.
set lib_dir [expr {[info exists ::env(CLOCK_LIB_DIR)] ? $::env(CLOCK_LIB_DIR) : $::env(STDCELL_LIB_DIR)}]
set rules [expr {[info exists ::env(CLOCK_RULES)] ? $::env(CLOCK_RULES) : $::env(RCX_RULES)}]
define_corners $corner
set suffix [dict get $::env(CORNER_SUFFIX_$corner) stdcell]
read_liberty $lib_dir/sg13g2_stdcell_$suffix.lib
set suffix [dict get $::env(CORNER_SUFFIX_$corner) sram]
foreach master $::env(MACRO_MASTERS) {
  read_liberty $::env(SRAM_DIR)/lib/${master}_$suffix.lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(WIRE_RC_FILE)
set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)

# Take parasitics from the wires where the stage has them
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# The extraction takes the technology LEF's via resistance and the corner's
# capacitance factor, as sign-off's does (flow/extraction.tcl).
if {$routed} {
  source [file join [file dirname [info script]] .. flow extraction.tcl]
  set spef $::env(REPORTS_DIR)/${stage}_clocks_$corner.spef
  set_lef_via_resistance
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set scale [dict get $::env(RCX_CORNER_SCALE) $corner]
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    error "clock_tree: $spef has no capacitance unit of 1 PF"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef
  set source "extracted wires"
  puts "clock_tree: $stage at $corner, extracted wires, capacitance x $scale"

  # Fail where a driven net has no parasitics, since its arrivals would be too early
  sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock_tree: no parasitic annotation report"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      error "clock_tree: no pin or port $name"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    if {[llength $loads] > 0} {
      incr loaded
      lappend failures "$name drives [llength $loads] pins without parasitics"
    }
  }
  puts "clock_tree: $unannotated drivers without parasitics, $loaded of them with loads"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
  puts "clock_tree: $stage at $corner, placement estimate"
}
# Drop the derates, so that each arrival is the tree's own delay
foreach kind {-early -late} {
  set_timing_derate $kind -cell_delay 1.0
  set_timing_derate $kind -net_delay 1.0
}

# Collect the arrival at every flop, latch and SRAM clock pin
# The latches are the SRAM wrappers' input latches, open while clk is low;
# their arrival is that of the clock's rising edge at the pin, as for the
# flops. They count with the flops.
set report [open $::env(REPORTS_DIR)/${stage}_clocks_$corner.txt w]
puts $report "# clock pin, clock, kind, arrival (ns), $stage at $corner, $source"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  set srams {}
  set latches 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set pin_name [get_full_name $pin]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      lappend failures "$name: $pin_name has no arrival ($arrival)"
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13* $master]} {
      set kind sram
      lappend srams $arrival
    } else {
      set kind [expr {[string match sg13g2_dl* $master] ? "latch" : "flop"}]
      if {$kind eq "latch"} {
        incr latches
      }
      lappend flops $arrival
    }
    puts $report "$pin_name $name $kind [format %.4f $arrival]"
    set arrivals($pin_name) $arrival
  }
  if {$flops eq {}} {
    lappend failures "$name: no flop clock pin found"
    continue
  }

  # Judge the latest arrival, the spread and how early the SRAMs are clocked
  set all [concat $flops $srams]
  set latest [tcl::mathfunc::max {*}$all]
  set earliest [tcl::mathfunc::min {*}$all]
  set skew [expr {$latest - $earliest}]
  set flop_earliest [tcl::mathfunc::min {*}$flops]
  set flop_latest [tcl::mathfunc::max {*}$flops]
  puts [format "clock_tree: %s %s insertion delay %.3f to %.3f ns, skew %.3f ns over %d flops, %d latches and %d SRAM pins" \
    $corner $name $earliest $latest $skew [expr {[llength $flops] - $latches}] $latches [llength $srams]]
  puts [format "clock_tree: %s %s flops and latches %.3f to %.3f ns" $corner $name $flop_earliest $flop_latest]
  if {$latest > $latency_limit} {
    lappend failures [format "%s: insertion delay %.3f ns is over %.3f ns" $name $latest $latency_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s: skew %.3f ns is over %.3f ns" $name $skew $skew_limit]
  }
  if {$srams ne {}} {
    set sram_earliest [tcl::mathfunc::min {*}$srams]
    set sram_latest [tcl::mathfunc::max {*}$srams]
    set early [expr {$flop_earliest - $sram_earliest}]
    puts [format "clock_tree: %s %s SRAM pins %.3f to %.3f ns, %.3f ns ahead of the earliest flop" \
      $corner $name $sram_earliest $sram_latest $early]
    # Each SRAM's lead on its capture registers, the wrapper's rdata flops
    foreach pin_name [lsort [array names arrivals *u_macro/A_CLK]] {
      set wrapper [string range $pin_name 0 end-[string length ".u_macro/A_CLK"]]
      set capture {}
      set pattern "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $wrapper].rdata*"
      foreach other [array names arrivals $pattern] {
        lappend capture $arrivals($other)
      }
      if {$capture eq {}} {
        lappend failures "$name: no capture register found for $pin_name"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
      puts [format "clock_tree: %s %s SRAM %s at %.3f ns, %d capture registers at %.3f ns mean, lead %.3f ns" \
        $corner $name $wrapper $arrivals($pin_name) [llength $capture] $mean [expr {$mean - $arrivals($pin_name)}]]
    }
    if {$early > $early_limit} {
      lappend failures [format "%s: an SRAM clock comes %.3f ns before the flops, over %.3f ns" $name $early $early_limit]
    }
  }
}
close $report

# Hold every register without a clock to the spare pattern
# Spare flops have their clock tied low, so no clock reaches them; any other
# register without a clock fails.
if {[info exists ::env(CLOCK_SPARE_PATTERN)] && $::env(CLOCK_SPARE_PATTERN) ne ""} {
  set spare_pattern $::env(CLOCK_SPARE_PATTERN)
  set clocked [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clocked [get_full_name $cell] 1
    }
  }
  set spares 0
  set unclocked 0
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set spare [string match $spare_pattern $name]
    if {[dict exists $clocked $name]} {
      if {$spare} {
        lappend failures "spare $name is clocked"
      }
    } elseif {$spare} {
      incr spares
    } else {
      incr unclocked
      lappend failures "$name has no clock and is no spare"
    }
  }
  puts "clock_tree: $corner [dict size $clocked] clocked registers, $spares spares ($spare_pattern) and $unclocked others without a clock"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {$failures ne {}} {
  error "clock_tree: [llength $failures] failures at $corner"
}
puts "clock_tree: $corner pass"
