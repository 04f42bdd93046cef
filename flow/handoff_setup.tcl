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
