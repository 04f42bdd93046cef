# Damaged copy of the placed layout

source [file join [file dirname [info script]] setup.tcl]
read_stage 6_place
set block [ord::get_db_block]

# Turn one macro and open one cell's supply pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "damage_place: turned [$inst getName]"
    break
  }
}
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {![[$inst getMaster] isBlock] && $pin ne "NULL"} {
    $pin disconnect
    puts "damage_place: opened [$inst getName]/VDD"
    break
  }
}

write_stage 6_damaged
