# Reset pins to the port handshakes

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set_wire_values
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set report $::env(RESET_PORTS_REPORT)
file delete $report
set failures 0

# Time each handshake from its reset pin
# Each pair must have a path that the constraints time, from the pin's input
# budget to the port's output budget, with positive setup slack.
foreach {pin ports} $::env(RESET_PORT_PAIRS) {
  foreach port $ports {
    set paths [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max]
    if {[llength $paths] == 0} {
      puts "FAIL report_reset_ports: no timed path from $pin to $port"
      incr failures
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack eq "INF" || $slack < 0.0} {
      puts "FAIL report_reset_ports: $pin to $port, slack $slack ns"
      incr failures
      continue
    }
    puts [format "report_reset_ports: %s to %s, setup slack %.3f ns" $pin $port $slack]
    report_checks -from [get_ports $pin] -to [get_ports $port] -path_delay max -digits 3 \
      -fields {slew cap fanout} >> $report
  }
}

if {$failures} {
  puts "FAIL report_reset_ports: $failures of the handshakes have no timed path from their reset pin"
  exit 1
}
puts "report_reset_ports: pass, report in $report"
