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

# Measure the mean arrival of every clock at its registers
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set arrivals $name [mean_clock_arrival $name]
  if {[dict get $arrivals $name] <= 0.0} {
    error "handoff_sdc: $name has no arrival at its registers, so its tree is not timed"
  }
  puts [format "handoff_sdc: %s %s, %s mean arrival %.4f ns" $mode $corner $name [dict get $arrivals $name]]
}

# Write the constraints as the timer holds them
set raw $views/work/${mode}_$corner.sdc
file mkdir [file dirname $raw]
write_sdc -digits 4 $raw

# Replace each reference pin by the mean arrival of its clock
# A budget that counts from a reference pin starts at that clock's arrival, so
# the arrival is added to an input delay and taken off an output delay, whose
# outside register is clocked that much later.
set handle [open $raw]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set resolved 0
set text {}
set pattern {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
foreach line $lines {
  if {[regexp $pattern $line -> command delay clock middle rest]} {
    if {![dict exists $arrivals $clock]} {
      error "handoff_sdc: no arrival for clock $clock"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [format %.4f [expr {$delay + $sign * [dict get $arrivals $clock]}]]
    set line "$command $delay -clock \[get_clocks {$clock}\]$middle$rest"
    incr resolved
  }
  if {[string match "*-reference_pin*" $line]} {
    error "handoff_sdc: a reference pin is left in '$line'"
  }
  lappend text $line
}
if {$resolved == 0} {
  error "handoff_sdc: no port budget with a reference pin, so the arrival is not in the constraints"
}

# Head the file with the arrivals that it holds
set handle [open $output w]
puts $handle "# $::env(DESIGN_NAME), $mode mode, $corner corner"
puts $handle "# Port budgets count from the mean clock arrival at the registers, which is"
puts $handle "# added to each input delay and taken off each output delay:"
dict for {name arrival} $arrivals {
  puts $handle [format "#   %s %.4f ns" $name $arrival]
}
puts $handle [join $text "\n"]
close $handle
puts "handoff_sdc: $resolved port delays resolved, wrote $output"
