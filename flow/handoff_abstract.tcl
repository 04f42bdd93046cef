# Hand-off abstract and netlists

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)
set views $::env(HANDOFF_VIEWS)
set name $::env(DESIGN_NAME)
read_db $::env(HANDOFF_DATABASE)

# Write the outline, pins and merged obstructions
write_abstract_lef $views/$name.lef
puts "handoff_abstract: wrote $views/$name.lef"

# Write the netlists without fill, for timing and for LVS
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_verilog -remove_cells $fill_cells $views/$name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${name}_power.v
puts "handoff_abstract: wrote $views/$name.v and $views/${name}_power.v"
