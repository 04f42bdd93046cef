# Hand-off parasitics of one corner

source [file join [file dirname [info script]] handoff_setup.tcl]

# Extract with the corner's rules and the technology LEF's via resistance
source [file join [file dirname [info script]] extraction.tcl]
set_lef_via_resistance
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef
puts "handoff_parasitics: $corner from $::env(HANDOFF_RULES), wrote $spef"
