# Hand-off constraints of one mode and corner

source [file join [file dirname [info script]] handoff_setup.tcl]
set mode $::env(HANDOFF_MODE)
set output $views/$::env(DESIGN_NAME)_${mode}_$corner.sdc

# Read the mode's constraints behind the built tree, as sign-off does
# The parasitics go in before the constraints, so that the port budgets find
# the extracted arrivals, and again after them, so that the loads are timed.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef

# Time every port under the signed-off constraints, for the check
write_port_slack $views/ports/${mode}_${corner}_signoff.txt "$mode $corner, signed-off constraints"

# Write the constraints as the timer holds them
set raw $views/work/${mode}_$corner.sdc
file mkdir [file dirname $raw]
write_sdc -digits 4 $raw

# Early and late clock arrival at a reference pin, derates included
proc reference_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff_sdc: no rising $clock arrival at $pin in '$text'"
  }
  puts [format "handoff_sdc: %s %s, %s at %s early %.4f late %.4f ns" $::mode $::corner $clock $pin $early $late]
  return [list $early $late]
}

# Join the commands that the writer split over lines
set handle [open $raw]
set lines {}
set pending {}
foreach line [split [read -nonewline $handle] "\n"] {
  if {[string index $line end] eq "\\"} {
    append pending [string trim [string range $line 0 end-1]] " "
    continue
  }
  lappend lines "$pending[string trim $line]"
  set pending {}
}
close $handle

# Replace each reference pin by that register's clock arrival
# The signed-off timing starts an input's budget at the late arrival for
# setup and the early one for hold, and an output's at the early arrival for
# setup and the late one for hold, both through the 5 % derates. Each
# resolved delay takes the same arrival, rounded to the tighter side. The
# credit for the clock path that a launching register shares with the
# reference register is left out, so outputs read tighter by that much.
set arrivals [dict create]
set output_offsets [dict create]
set resolved 0
set text {}
set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
foreach line $lines {
  if {![regexp $pattern $line -> command delay clock middle pin rest]} {
    if {[string match "*-reference_pin*" $line]} {
      error "handoff_sdc: a reference pin is left in '$line'"
    }
    lappend text $line
    continue
  }
  if {![dict exists $arrivals $clock $pin]} {
    dict set arrivals $clock $pin [reference_arrival $clock $pin]
  }
  lassign [dict get $arrivals $clock $pin] early late
  set sides [regexp -all -inline -- {-(?:max|min)\M} "$middle $rest"]
  if {$sides eq {}} {
    set sides {-max -min}
  }
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + ($side eq "-max" ? $late : $early)}]
    } else {
      set value [expr {$delay - ($side eq "-max" ? $early : $late)}]
      if {$side eq "-max"} {
        foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $rest] {
          dict set output_offsets [string range $port 11 end-1] [list $clock $early]
        }
      }
    }
    set value [format %.4f [expr {$side eq "-max" ? ceil($value * 1e4) / 1e4 : floor($value * 1e4) / 1e4}]]
    set words "$middle$rest"
    if {[llength $sides] > 1} {
      set words " $side$words"
    }
    lappend text "$command $value -clock \[get_clocks {$clock}\]$words"
    incr resolved
  }
}
if {$resolved == 0} {
  error "handoff_sdc: no port budget with a reference pin, so the arrival is not in the constraints"
}

# Split a command into its words, keeping bracketed and braced groups whole
proc command_words {command} {
  set words {}
  set word {}
  set depth 0
  foreach char [split $command ""] {
    if {$char eq "\[" || $char eq "\{"} {
      incr depth
    } elseif {$char eq "\]" || $char eq "\}"} {
      incr depth -1
    }
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend words $word
        set word {}
      }
    } else {
      append word $char
    }
  }
  if {$word ne ""} {
    lappend words $word
  }
  return $words
}

# Bound the ignored-latency paths into each output by its own exception
# A maximum delay that ignores clock latency also ignores the reference pin's
# arrival, which the resolved output delay now holds. Each such path into an
# output gets the bound less that arrival, so it reads as signed off.
set companions {}
foreach line $text {
  set words [command_words $line]
  if {[lindex $words 0] ni {set_max_delay set_min_delay} || "-ignore_clock_latency" ni $words} {
    continue
  }
  if {[lindex $words 0] eq "set_min_delay"} {
    error "handoff_sdc: '$line' would read looser with resolved input delays, and has no companion"
  }
  set bound [lindex $words end]
  set options [dict create]
  set index 1
  while {$index < [llength $words] - 1} {
    set option [lindex $words $index]
    if {$option in {-from -through -to}} {
      dict lappend options $option [lindex $words [incr index]]
    } elseif {$option ne "-ignore_clock_latency"} {
      error "handoff_sdc: option $option of '$line' is not handled"
    }
    incr index
  }
  set target_names {}
  if {[dict exists $options -to]} {
    foreach value [dict get $options -to] {
      foreach object [subst $value] {
        lappend target_names [get_name $object]
      }
    }
  }
  dict for {port offset} $output_offsets {
    lassign $offset clock early
    if {$target_names ne {} && $clock ni $target_names && $port ni $target_names} {
      continue
    }
    set search [list -path_delay max -to [get_ports $port]]
    set companion [list set_max_delay -ignore_clock_latency]
    foreach option {-from -through} {
      if {[dict exists $options $option]} {
        foreach value [dict get $options $option] {
          lappend search $option [subst $value]
          lappend companion $option $value
        }
      }
    }
    if {[find_timing_paths {*}$search] eq {}} {
      continue
    }
    set value [format %.4f [expr {floor(($bound - $early) * 1e4) / 1e4}]]
    lappend companions [join [list {*}$companion -to "\[get_ports {$port}\]" $value] " "]
  }
}
if {$companions ne {}} {
  lappend text "# Ignored-latency bounds into outputs, less the arrival in their delays" {*}$companions
}
puts "handoff_sdc: [llength $companions] ignored-latency bounds into outputs"

# Head the file with the arrivals that it holds
set handle [open $output w]
puts $handle "# $::env(DESIGN_NAME), $mode mode, $corner corner"
puts $handle "# Port budgets count from the clock arrival at the reference register of the"
puts $handle "# signed-off constraints, with their derates: the late arrival is added to each"
puts $handle "# -max input delay and taken off each -min output delay, the early arrival is"
puts $handle "# added to each -min input delay and taken off each -max output delay."
dict for {clock pins} $arrivals {
  dict for {pin times} $pins {
    puts $handle [format "#   %s early %.4f late %.4f ns at %s" $clock {*}$times $pin]
  }
}
puts $handle [join $text "\n"]
close $handle
puts "handoff_sdc: $resolved port delays resolved, wrote $output"
