# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the placed layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $::env(MACRO_MASTERS) {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins, with the grid's top straps only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
