# Revision 1 spare groups

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
foreach name {SPARE_TILE SPARE_TILE_LOGIC_MIN} {
  if {![info exists ::env($name)]} {
    error "spares: $name is not set, see eco/spares.mk"
  }
}
set tile [expr {round($::env(SPARE_TILE) * $units)}]
set logic_min [expr {double($::env(SPARE_TILE_LOGIC_MIN)) * $units * $units}]

# Check the cell masters
# Each group: kind, master, count, input pins
set group_cells {
  nand2 sg13g2_nand2_1   2 {A B}
  nor2  sg13g2_nor2_1    2 {A B}
  inv   sg13g2_inv_1     2 {A}
  mux2  sg13g2_mux2_1    1 {A0 A1 S}
  xor2  sg13g2_xor2_1    1 {A B}
  a21oi sg13g2_a21oi_2   1 {A1 A2 B1}
  flop  sg13g2_sdfrbpq_1 1 {CLK D SCD SCE RESET_B}
}
set tie_master [$db findMaster sg13g2_tielo]
set tie_loads 8
foreach {kind master count pins} $group_cells {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
}
if {$tie_master eq "NULL"} {
  error "spares: no master sg13g2_tielo"
}

# Sum the logic area and position in each tile
# Logic is every core cell but fill, decap, tap and antenna cells, and
# never an earlier spare.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set rows [expr {([$core dy] + $tile - 1) / $tile}]
set cell_count [dict create]
foreach inst [$block getInsts] {
  if {[string match kb_spare_* [$inst getName]]} {
    error "spares: the database already holds [$inst getName]"
  }
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set key [list [expr {int(($x - $core_x) / $tile)}] [expr {int(($y - $core_y) / $tile)}]]
  set area [expr {double([$box dx]) * [$box dy]}]
  dict incr cell_count $key
  foreach {field value} [list area $area x $x y $y] {
    set sum($key,$field) [expr {[info exists sum($key,$field)] ? $sum($key,$field) + $value : $value}]
  }
}

# Pick the tiles that get a group
# A tile under the logic area threshold holds at most a row or two of cells
# along a macro or the core's edge; a group in a neighbouring tile serves it.
set tiles {}
foreach key [lsort -dictionary [dict keys $cell_count]] {
  set area $sum($key,area)
  if {$area < $logic_min} {
    puts [format "spares: tile %02d_%02d has %.0f um2 of logic, under %s um2, no group" \
      {*}$key [expr {$area / $units / $units}] $::env(SPARE_TILE_LOGIC_MIN)]
    continue
  }
  set count [dict get $cell_count $key]
  lappend tiles [list {*}$key [expr {$sum($key,x) / $count}] [expr {$sum($key,y) / $count}]]
}
puts "spares: $columns x $rows tiles of $::env(SPARE_TILE) um, [dict size $cell_count] with logic, [llength $tiles] get a group"

# Collect the obstacles of each row: placed cells and placement blockages
set row_list {}
set obstacles {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
                      [[$row getSite] getWidth] [$box yMin]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free stretches of each row, cut at tile edges
# Each gap: tile key, first x, last x, y, height, orientation, site width.
set ::spare_gaps [dict create]
foreach row $row_list {
  lassign $row x0 y0 x1 y1 orient site
  set spans {}
  if {[info exists taken($y0)]} {
    set spans $taken($y0)
  }
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $y0 < $by1 && $bx0 < $x1 && $x0 < $bx1} {
      lappend spans [list $bx0 $bx1]
    }
  }
  set free {}
  set start $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span sx0 sx1
    if {$sx0 > $start} {
      lappend free [list $start [expr {min($sx0, $x1)}]]
    }
    set start [expr {max($start, $sx1)}]
  }
  if {$start < $x1} {
    lappend free [list $start $x1]
  }
  set tile_row [expr {int(($y0 + ($y1 - $y0) / 2.0 - $core_y) / $tile)}]
  foreach stretch $free {
    lassign $stretch fx0 fx1
    # Snap to the row's sites
    set fx0 [expr {$x0 + (($fx0 - $x0 + $site - 1) / $site) * $site}]
    set fx1 [expr {$x0 + (($fx1 - $x0) / $site) * $site}]
    while {$fx0 < $fx1} {
      set column [expr {($fx0 - $core_x) / $tile}]
      set edge [expr {$core_x + ($column + 1) * $tile}]
      set end [expr {$x0 + (($edge - $x0) / $site) * $site}]
      if {$end <= $fx0} {
        set end [expr {$end + $site}]
      }
      set end [expr {min($fx1, $end)}]
      dict lappend ::spare_gaps [list $column $tile_row] [list $fx0 $end $y0 [expr {$y1 - $y0}] $orient $site]
      set fx0 $end
    }
  }
}

# Place one cell in the free site nearest to a point, and take that site
proc take_site {key width target_x target_y} {
  set best {}
  set best_cost {}
  set index 0
  foreach gap [dict get $::spare_gaps $key] {
    lassign $gap gx0 gx1 gy height orient site
    if {$gx1 - $gx0 >= $width} {
      set x [expr {$target_x - $width / 2.0}]
      set x [expr {$gx0 + round(($x - $gx0) / double($site)) * $site}]
      set x [expr {max($gx0, min($x, $gx1 - $width))}]
      set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($gy + $height / 2.0 - $target_y)}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $x]
      }
    }
    incr index
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best index x
  set list [dict get $::spare_gaps $key]
  lassign [lindex $list $index] gx0 gx1 gy height orient site
  set pieces {}
  if {$x > $gx0} {
    lappend pieces [list $gx0 $x $gy $height $orient $site]
  }
  if {$x + $width < $gx1} {
    lappend pieces [list [expr {$x + $width}] $gx1 $gy $height $orient $site]
  }
  dict set ::spare_gaps $key [lreplace $list $index $index {*}$pieces]
  return [list $x $gy $orient $best_cost]
}

# Create, tie and place each group
# The spares are dont_touch, so that repair neither sizes nor removes them
# and leaves their tie nets alone. A dont_touch flop would stop the clock
# tree builder, but this ECO builds no tree.
set cell_total 0
set tie_total 0
foreach tile_entry $tiles {
  lassign $tile_entry column row target_x target_y
  set prefix [format "kb_spare_%02d_%02d" $column $row]
  set key [list $column $row]
  set members {}
  set inputs {}
  foreach {kind master count pins} $group_cells {
    for {set n 0} {$n < $count} {incr n} {
      set name [expr {$kind eq "flop" ? "${prefix}_flop" : "${prefix}_${kind}_$n"}]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend members $inst
      foreach pin $pins {
        lappend inputs [$inst findITerm $pin]
      }
    }
  }
  set ties [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set n 0} {$n < $ties} {incr n} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$n]
    set net [odb::dbNet_create $block ${prefix}_low_$n]
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $inputs [expr {$n * $tie_loads}] [expr {($n + 1) * $tie_loads - 1}]] {
      $pin connect $net
    }
    $net setDoNotTouch 1
    lappend members $tie
  }

  # Place the widest cells first, each in the free site nearest the tile's logic
  set worst 0.0
  foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members] {
    set place [take_site $key [[$inst getMaster] getWidth] $target_x $target_y]
    if {$place eq {}} {
      error "spares: no free site in tile $prefix for [$inst getName]"
    }
    lassign $place x y orient cost
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set worst [expr {max($worst, $cost)}]
  }
  incr cell_total [expr {[llength $members] - $ties}]
  incr tie_total $ties
  puts [format "spares: %s, %d cells and %d tie cells near (%.1f, %.1f), farthest %.1f um off" \
    $prefix [expr {[llength $members] - $ties}] $ties [expr {$target_x / $units}] [expr {$target_y / $units}] \
    [expr {$worst / $units}]]
}
puts "spares: [llength $tiles] groups, $cell_total spare cells and $tie_total tie cells placed, not legalized"
