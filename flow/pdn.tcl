# Power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_scan_swap

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails joined by via stacks to TopMetal1 straps,
# which are the block's supply pins
# Metal5 runs parallel to the rails, and straps on it over the rows stop the
# grid generator's channel repair (PDN-0179), so over the logic Metal5 is
# left to signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
  -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross each SRAM's Metal4 supply stripes with dense Metal5 straps
define_pdn_grid -name sram -macro -cells $::env(MACRO_MASTERS) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_M5_WIDTH) \
  -pitch $::env(PDN_SRAM_M5_PITCH) -offset $::env(PDN_SRAM_M5_OFFSET)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply pin and shape is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn -def
