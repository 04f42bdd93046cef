# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn

# Keep buffers off the nets between synchronizer stages
# A buffer there takes resolution time from the synchronizer, and the
# timing-driven placer put one on the core reset's (run r06).
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
    incr kept
  }
}
puts "global_place: $kept synchronizer nets kept from repair"

# Spread the cells, weighting the late nets
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

write_stage 4_global_place -def
