# Hand-off timing model of one mode and corner

source [file join [file dirname [info script]] handoff_setup.tcl]
set mode $::env(HANDOFF_MODE)
set name $::env(DESIGN_NAME)
set output $views/${name}_${mode}_$corner.lib

# Read the hand-off constraints without the input drivers
# The model would count a driving cell into every arc from its port, and the
# chip's own drivers take its place.
set handle [open $views/${name}_${mode}_$corner.sdc]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set constraints $views/work/model_${mode}_$corner.sdc
set handle [open $constraints w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] "\n"]
close $handle
read_sdc $constraints
read_spef $spef

# Write the block as one Liberty cell
write_timing_model -corner $corner -library_name ${name}_${mode}_$corner -cell_name $name $output
puts "handoff_model: $mode $corner, wrote $output"
