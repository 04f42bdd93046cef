# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $::env(MACRO_MASTERS) {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
set_wire_values
set block [ord::get_db_block]

# Sum cell and macro area, each flop priced at its scan twin
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    incr flops
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "floorplan: cells %.0f um2 (%d flops at scan size), macros %.0f um2" $cell_area $flops $macro_area]

# Size the core at the starting utilization
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set ratio $::env(CORE_WIDTH_TO_HEIGHT)
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set core_height [expr {round(sqrt($core_area / $ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $ratio / $site_width) * $site_width}]

# Keep the frozen size once the outline is frozen
if {$::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
}
lassign $::env(CORE_MARGIN) margin_bottom margin_top margin_left margin_right
set core_x0 $margin_left
set core_y0 $margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_right}]
set die_y1 [expr {$core_y1 + $margin_top}]
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make the kit's routing tracks
set handle [open $::env(TRACKS_INFO)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 4} {
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
  }
}
close $handle
dict for {layer values} $tracks {
  lassign [dict get $values X] x_offset x_pitch
  lassign [dict get $values Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Find each macro's role from its master and instance name
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach {role masters pattern orientation} $::env(MACRO_ROLES) {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $masters && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: role $role matches [llength $found] macros"
  }
  set macro($role) [lindex $found 0]
  set orient($role) $orientation
  set width($role) [microns [[$macro($role) getMaster] getWidth]]
  set height($role) [microns [[$macro($role) getMaster] getHeight]]
}
if {[array size macro] != [llength $macros]} {
  error "floorplan: [llength $macros] macros but [array size macro] roles"
}

# Place the macros from the data flow
# The intake's buffers sit at the west with edge_* and img_*. The active
# lists face each other across the stepper at the north, next to the new-edge
# buffer. The line buffers face each other across the line writer at the east.
# Three 784 um columns would need 2,432 um, so the active lists share the
# line buffers' column space above them instead.
set channel $::env(MACRO_CHANNEL)
set x(new_edge_buffer) $core_x0
set y(new_edge_buffer) [expr {$core_y1 - $height(new_edge_buffer)}]
set x(active_list_a) [expr {$core_x0 + $width(new_edge_buffer) + $channel}]
set y(active_list_a) [expr {$core_y1 - $height(active_list_a)}]
set x(active_list_b) $x(active_list_a)
set y(active_list_b) [expr {$y(active_list_a) - $::env(STEPPER_HEIGHT) - $height(active_list_b)}]
set x(fill_table) $core_x0
set y(fill_table) [expr {($core_y0 + $core_y1) / 2.0 - (1.0 - $::env(FILL_TABLE_RISE)) * $height(fill_table)}]
set x(image_fifo) $core_x0
set y(image_fifo) $core_y0
set x(line_buffer_1) [expr {$core_x1 - $width(line_buffer_1)}]
set y(line_buffer_1) $core_y0
set x(line_buffer_0) [expr {$core_x1 - $width(line_buffer_0)}]
set y(line_buffer_0) [expr {$y(line_buffer_1) + $height(line_buffer_1) + $::env(LINE_WRITER_HEIGHT)}]
foreach role [array names macro] {
  set x($role) [expr {round($x($role) / 0.005) * 0.005}]
  set y($role) [expr {round($y($role) / 0.005) * 0.005}]
  place_macro -macro_name [$macro($role) getName] -location [list $x($role) $y($role)] \
    -orientation $orient($role) -exact
  $macro($role) setPlacementStatus FIRM
  set bbox [$macro($role) getBBox]
  set box($role) [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
  puts [format "floorplan: %-16s %-32s %s at %.2f %.2f" $role [$macro($role) getName] $orient($role) $x($role) $y($role)]
}

# Check the fit: inside the core, and channels between facing macros
set roles [lsort [array names macro]]
foreach role $roles {
  lassign $box($role) x0 y0 x1 y1
  if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    error "floorplan: $role lies outside the core"
  }
}
set gaps {}
foreach role $roles {
  foreach other $roles {
    if {[string compare $role $other] >= 0} {
      continue
    }
    lassign $box($role) ax0 ay0 ax1 ay1
    lassign $box($other) bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      error "floorplan: $role overlaps $other"
    }
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $::env(MACRO_CHANNEL_MIN) - 1e-3} {
      error [format "floorplan: %s and %s are %.2f um apart" $role $other $gap]
    }
    if {$gap_x < 0 || $gap_y < 0} {
      lappend gaps [list $role $other $gap_x $gap_y]
    }
  }
}

# Block the narrow channels between facing macros
# Soft blockages keep the placer's logic out, so the channel mouths stay
# free for routes, while buffers may still go there.
foreach entry $gaps {
  lassign $entry role other gap_x gap_y
  if {max($gap_x, $gap_y) > 2 * $channel} {
    continue
  }
  lassign $box($role) ax0 ay0 ax1 ay1
  lassign $box($other) bx0 by0 bx1 by1
  if {$gap_x >= 0} {
    set corners [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
  } else {
    set corners [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
  }
  set units [lmap value $corners {expr {round($value * [$block getDbUnitsPerMicron])}}]
  set blockage [odb::dbBlockage_create $block {*}$units]
  $blockage setSoft
  puts [format "floorplan: soft blockage between %s and %s, %.1f um" $role $other [expr {max($gap_x, $gap_y)}]]
}

# Keep cells off the macro corners
# Routes that turn round an SRAM crowd at its corners, where every routed
# run overflowed and the late clock branches sat (run r04).
set corner_keepout 80.0
set units_per_micron [$block getDbUnitsPerMicron]
foreach role $roles {
  lassign $box($role) x0 y0 x1 y1
  foreach {corner_x corner_y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
    set keepout [list \
      [expr {max($corner_x - $corner_keepout / 2, $core_x0)}] \
      [expr {max($corner_y - $corner_keepout / 2, $core_y0)}] \
      [expr {min($corner_x + $corner_keepout / 2, $core_x1)}] \
      [expr {min($corner_y + $corner_keepout / 2, $core_y1)}]]
    odb::dbBlockage_create $block {*}[lmap value $keepout {expr {round($value * $units_per_micron)}}]
  }
}
puts [format "floorplan: %d corner keep-outs of %.0f um" [expr {4 * [llength $roles]}] $corner_keepout]

# Cut the rows under the macros and their halos
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Close the edge stretches that macros cover to pins
proc stretch {edge low high limit} {
  lappend ::closed [list $edge [expr {max($low, 0.0)}] [expr {min($high, $limit)}]]
  return [list -exclude [format "%s:%.2f-%.2f" $edge [expr {max($low, 0.0)}] [expr {min($high, $limit)}]]]
}
set closed {}
set excludes {}
set reach [expr {$halo_x + 1}]
foreach role $roles {
  lassign $box($role) x0 y0 x1 y1
  if {$x0 - $core_x0 < $reach} {
    lappend excludes {*}[stretch left [expr {$y0 - $halo_y}] [expr {$y1 + $halo_y}] $die_y1]
  }
  if {$core_x1 - $x1 < $reach} {
    lappend excludes {*}[stretch right [expr {$y0 - $halo_y}] [expr {$y1 + $halo_y}] $die_y1]
  }
  if {$y0 - $core_y0 < $reach} {
    lappend excludes {*}[stretch bottom [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}] $die_x1]
  }
  if {$core_y1 - $y1 < $reach} {
    lappend excludes {*}[stretch top [expr {$x0 - $halo_x}] [expr {$x1 + $halo_x}] $die_x1]
  }
}

# Group the ports by side and stretch
set middle_x [expr {$die_x1 / 2.0}]
set middle_y [expr {$die_y1 / 2.0}]
set half_span [expr {$::env(IO_SOUTH_MIDDLE_SPAN) / 2.0}]
set stretches [dict create \
  all {} \
  upper [list $middle_y $die_y1] \
  lower [list 0 $middle_y] \
  east [list $middle_x $die_x1] \
  middle [list [expr {$middle_x - $half_span}] [expr {$middle_x + $half_span}]]]
set ports [lmap term [$block getBTerms] {$term getName}]
set placed {}
foreach {pattern side stretch} $::env(IO_REGIONS) {
  set names {}
  foreach name $ports {
    if {[string match $pattern $name] && $name ni $placed} {
      lappend names $name
    }
  }
  if {$names eq {}} {
    error "floorplan: no port matches $pattern"
  }
  lappend placed {*}$names
  set range [dict get $stretches $stretch]
  set region [expr {$range eq {} ? "$side:*" : [format "%s:%.2f-%.2f" $side {*}$range]}]
  set buses [lsort -unique [lmap name $names {regsub {\[\d+\]$} $name ""}]]
  foreach bus $buses {
    set bits [lsort -dictionary [lsearch -all -inline -glob $names "$bus\\\[*"]]
    if {[llength $bits] > 1} {
      set_io_pin_constraint -pin_names $bits -group -order
    }
  }
  set_io_pin_constraint -pin_names $names -region $region
}
set unplaced [lmap name $ports {expr {$name in $placed ? [continue] : $name}}]
if {$unplaced ne {}} {
  error "floorplan: no side for ports $unplaced"
}

# Put clk at the middle of the south edge, the rest by wire length
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle_x 0] -force_to_die_boundary
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance $::env(IO_MIN_DISTANCE) {*}$excludes

# Move every pin to its place in the released pin table
# The pin placer follows the netlist, so a changed RTL would move pins that
# chip integration has already wired.
if {$::env(PIN_TABLE) ne ""} {
  set scale_x 1.0
  set scale_y 1.0
  if {$::env(PIN_TABLE_DIE) ne ""} {
    lassign $::env(PIN_TABLE_DIE) table_die_x table_die_y
    set scale_x [expr {$die_x1 / $table_die_x}]
    set scale_y [expr {$die_y1 / $table_die_y}]
    puts [format "floorplan: pin places scaled by %.5f along the north and south edges and %.5f along the others" \
      $scale_x $scale_y]
  }
  set table [open $::env(PIN_TABLE)]
  set moved {}
  while {[gets $table row] >= 0} {
    if {![regexp {^\s*"``([^`]+)``", "\w+", "(\w+)", \d+, "(\w+)", ([\d.]+), ([\d.]+)\s*$} $row -> name edge layer pin_x pin_y]} {
      continue
    }
    set size [expr {$edge in {west east} ? $::env(PIN_SIZE_H) : $::env(PIN_SIZE_V)}]

    # Scale the place along the edge onto its track, on the scaled die's edge
    if {$::env(PIN_TABLE_DIE) ne ""} {
      if {$edge in {west east}} {
        set pin_y [expr {round($pin_y * $scale_y / 0.42) * 0.42}]
        if {$edge eq "east"} {
          set pin_x [expr {$die_x1 - ($table_die_x - $pin_x)}]
        }
      } else {
        set pin_x [expr {round($pin_x * $scale_x / 0.48) * 0.48}]
        if {$edge eq "north"} {
          set pin_y [expr {$die_y1 - ($table_die_y - $pin_y)}]
        }
      }
    }
    set along [expr {$edge in {west east} ? $pin_y : $pin_x}]
    set side [dict get {west left east right south bottom north top} $edge]
    foreach entry $closed {
      lassign $entry closed_side low high
      if {$closed_side eq $side && $along > $low && $along < $high} {
        error [format "floorplan: pin %s at %.2f on the %s edge lies beside a macro (%.2f to %.2f)" $name $along $edge $low $high]
      }
    }
    place_pin -pin_name $name -layer $layer -location [list $pin_x $pin_y] -pin_size $size
    lappend moved $name
  }
  close $table
  set missing [lmap name $ports {expr {$name in $moved ? [continue] : $name}}]
  if {$missing ne {} || [llength $moved] != [llength $ports]} {
    error "floorplan: pin table $::env(PIN_TABLE) places [llength $moved] of [llength $ports] ports, missing $missing"
  }
  puts "floorplan: [llength $moved] pins placed from $::env(PIN_TABLE)"
}

write_stage 1_floorplan -def
