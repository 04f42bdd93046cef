# Kit views, corners and stage files

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(NUM_CORES)

# Read Liberty for every corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set suffix [dict get $::env(CORNER_SUFFIX_$corner) stdcell]
  read_liberty -corner $corner $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$suffix.lib
  set suffix [dict get $::env(CORNER_SUFFIX_$corner) sram]
  foreach master $::env(MACRO_MASTERS) {
    read_liberty -corner $corner $::env(SRAM_DIR)/lib/${master}_$suffix.lib
  }
}

# Keep the kit's own exclusions out of repairs
set dont_use {}
set handle [open $::env(DONT_USE_FILE)]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend dont_use $name
  }
}
close $handle
# The 133 MHz grade withholds the kit update's banned cells from every repair
if {[info exists ::env(GRADE_BANNED_FILE)]} {
  set handle [open $::env(GRADE_BANNED_FILE)]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend dont_use $name
    }
  }
  close $handle
}
set_dont_use $dont_use

proc set_wire_values {} {
  source $::env(WIRE_RC_FILE)
  set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
  set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)
}

proc read_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  set_wire_values
}

proc write_stage {name args} {
  write_db $::env(RESULTS_DIR)/$name.odb
  if {"-def" in $args} {
    write_def $::env(RESULTS_DIR)/$name.def
  }
  if {"-verilog" in $args} {
    write_verilog $::env(RESULTS_DIR)/$name.v
  }
  puts "stage $name written"
}

# Find the scan twin of a flop: same family with an s in front, every
# pin of the flop, plus the scan data and enable pins.
proc scan_twin {master} {
  set name [$master getName]
  if {![regexp {^(sg13g2_)(.+)$} $name -> prefix family]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${prefix}s$family]
  if {$twin eq "NULL" || $twin eq ""} {
    return ""
  }
  foreach term [$master getMTerms] {
    if {[$twin findMTerm [$term getName]] eq "NULL"} {
      return ""
    }
  }
  foreach pin {SCD SCE} {
    if {[$twin findMTerm $pin] eq "NULL"} {
      return ""
    }
  }
  return $twin
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
