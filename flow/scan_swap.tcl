# Scan swap

source [file join [file dirname [info script]] setup.tcl]
read_stage 1_floorplan
set block [ord::get_db_block]

# Find the scan enable net
set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan_swap: no net on port $::env(SCAN_ENABLE_PORT)"
}
set scan_enable [$port getNet]

# Swap every flop to its scan twin, with the enable on the scan port
# The twin has two more pins, which the database's own swap refuses, so
# the flop is made anew under its name with the same nets.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  dict incr swapped "[$master getName] -> [$twin getName]"
}
if {[dict size $swapped] == 0} {
  error "scan_swap: no flop found"
}
dict for {pair count} $swapped {
  puts "scan_swap: $count $pair"
}

# Confirm that no flop without scan is left
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    error "scan_swap: [$inst getName] ([$master getName]) has a clock pin and no scan twin"
  }
}

write_stage 2_scan_swap -def
