# Global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn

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
