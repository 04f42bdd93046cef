# Hand-off parasitics of one corner

source [file join [file dirname [info script]] handoff_setup.tcl]

# Extract with the corner's rules
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $spef
puts "handoff_parasitics: $corner from $::env(HANDOFF_RULES), wrote $spef"
