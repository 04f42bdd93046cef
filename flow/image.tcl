# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the placed layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $::env(MACRO_MASTERS) {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and the TopMetal1 straps, without the cells' own metal
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
