# Hand-off session of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set spef $views/$::env(DESIGN_NAME)_$corner.spef

# Load this corner's Liberty alone, so that no other corner's delays mix in
define_corners $corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

# Write the setup and hold slack of every port path
# A path is taken by its port and its other end: the worst one to each
# endpoint of an input, and from each startpoint of an output. A port without
# a timed path is listed with none, so that the check sees the same ports
# under both constraint sets.
proc write_port_slack {path title} {
  file mkdir [file dirname $path]
  set handle [open $path w]
  puts $handle "# $title"
  puts $handle "# port direction check other_end slack_ns"
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    set named [dict create]
    foreach port $ports {
      dict set named [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $named]] {
      set port [dict get $named $name]
      set count 0
      foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
        } else {
          set ends {}
          foreach start [get_fanin -to $port -startpoints_only] {
            lappend ends {*}[find_timing_paths -from $start -to $port -path_delay $delay]
          }
        }
        foreach end $ends {
          set other [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
          puts $handle [format "%s %s %s %s %.6f" $name $direction $check [get_full_name $other] [get_property $end slack]]
          incr count
        }
      }
      if {$count == 0} {
        puts $handle "$name $direction none"
      }
    }
  }
  close $handle
}
