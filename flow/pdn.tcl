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

# Thin the via stacks in the box to every n-th strap of each net
if {$::env(PDN_THIN_BOX) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign $::env(PDN_THIN_BOX) box_x0 box_y0 box_x1 box_y1
  set core_x0 [microns [[$block getCoreArea] xMin]]
  set pitch $::env(PDN_TM1_PITCH)
  set every $::env(PDN_THIN_EVERY)
  set removed 0
  set stacks {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        # Vias and the pads between them, not the rails and straps
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 TopMetal1}} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $units}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $units}]
        if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} {
          continue
        }
        set strap [expr {round(($x - $core_x0 - $::env(PDN_TM1_OFFSET)) / ($pitch / 2.0))}]
        if {($strap / 2) % $every == 0} {
          continue
        }
        dict set stacks [list $strap [format %.2f $y]] 1
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
  puts [format "pdn: %d vias and pads of %d stacks taken out of %s, stacks on one strap in %d of each net there" \
    $removed [dict size $stacks] $::env(PDN_THIN_BOX) $every]
}

# Check that every supply pin and shape is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 3_pdn -def
