# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach master $::env(MACRO_MASTERS) {
  read_lef $::env(SRAM_DIR)/lef/$master.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Label each SRAM by its role, found by master and instance name
set role_names {
  new_edge_buffer "new-edge buffer"
  active_list_a   "active list A"
  active_list_b   "active list B"
  fill_table      "fill table"
  image_fifo      "image FIFO"
  line_buffer_0   "line buffer 0"
  line_buffer_1   "line buffer 1"
}
foreach {role masters pattern orientation} $::env(MACRO_ROLES) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "image: role $role matches [llength $found] macros"
  }
  set box [[lindex $found 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts "image: $role is [[lindex $found 0] getName]"
  add_label -position [list $x $y] -anchor center -color white -size 14 [dict get $role_names $role]
}

# Caption the run in a strip below the die, west of the clock pin
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set strip [expr {0.07 * $height}]
add_label -position [list [expr {$width / 4}] [expr {-$strip / 2}]] -anchor center -color white -size 12 \
  $::env(IMAGE_CAPTION)

# Mark cells by name, with a legend east of the clock pin
# Each entry of IMAGE_MARKS is a pattern, colour, mark, size and legend. One mark
# stands at the mean centre of the cells that share the pattern's first
# capture, since single cells are under a pixel at this width.
if {[info exists ::env(IMAGE_MARKS)]} {
  set legend_x [expr {0.55 * $width}]
  foreach {pattern color mark size legend} $::env(IMAGE_MARKS) {
    set groups [dict create]
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if {[dict size $groups] == 0} {
      error "image: no cell matches $pattern"
    }
    dict for {group centres} $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres] / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres] / $dbu}]
      add_label -position [list $x $y] -anchor center -color $color -size $size $mark
    }
    puts "image: [dict size $groups] marks for $pattern, $legend"
    add_label -position [list $legend_x [expr {-$strip / 2}]] -anchor {left center} -color $color -size 12 "$mark $legend"
    set legend_x [expr {$legend_x + ([string length $legend] + 4) * 0.0125 * $width}]
  }
}

# Draw without instance names and macro internals, and without the layers listed
set options [list -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false}]
foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
  lappend options -display_option [list Layers/$layer false]
}
gui::fit
save_image -area [list 0 [expr {-$strip}] $width $height] -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
