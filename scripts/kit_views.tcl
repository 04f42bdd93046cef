# Kit update views in the timer
set views $::env(KIT_ECO_DIR)
set tool $::env(KIT_VIEWS_TOOL)
set faults 0

# Read the banned list
set handle [open $views/banned_cells.txt]
set banned [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $banned] == 0} {
  puts "kit_views: FAIL $tool: empty banned list"
  exit 1
}

# Query dont_use at every corner
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  read_liberty $views/sg13g2_stdcell_$corner.lib
  set dont_use [lsort [lmap cell [get_lib_cells -filter dont_use==1 sg13g2_stdcell_$corner/*] {get_name $cell}]]
  puts "kit_views: $tool $corner dont_use [llength $dont_use] cells: $dont_use"
  foreach name $banned {
    if {[llength [get_lib_cells -quiet sg13g2_stdcell_$corner/$name]] != 1} {
      puts "kit_views: FAIL $tool $corner: no cell $name"
      incr faults
    } elseif {$name ni $dont_use} {
      puts "kit_views: FAIL $tool $corner: $name is usable"
      incr faults
    }
  }
}

# Read the technology LEF copy and the layer RC
read_lef $views/sg13g2_tech.lef
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set layer [[ord::get_db_tech] findLayer $name]
  puts [format "kit_views: $tool LEF %s capacitance %.6g pF/um2, edge %.6g pF/um" $name \
    [$layer getCapacitance] [$layer getEdgeCapacitance]]
}
source $views/wire_rc.tcl
puts "kit_views: $tool read $views/wire_rc.tcl"

if {$faults > 0} {
  puts "kit_views: FAIL $tool: $faults faults"
  exit 1
}
puts "kit_views: $tool read every view, every banned cell is dont_use"
