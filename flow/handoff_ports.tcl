# Port timing under the hand-off constraints

source [file join [file dirname [info script]] handoff_setup.tcl]
set mode $::env(HANDOFF_MODE)
set constraints $views/$::env(DESIGN_NAME)_${mode}_$corner.sdc

# Read the hand-off constraints as the chip will, then time every port
read_sdc $constraints
read_spef $spef
set output $views/ports/${mode}_${corner}_handoff.txt
write_port_slack $output "$mode $corner, hand-off constraints [file tail $constraints]"
puts "handoff_ports: $mode $corner, wrote $output"
