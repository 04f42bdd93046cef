# Revision 1 session set-up

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set_thread_count $::env(NUM_CORES)
set rev1_dir $::env(REV1_DIR)
file mkdir $rev1_dir

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the kit update's Liberty at every corner
# The shift mode gets a scene of its own at each corner, as in the kit-update ECO.
proc corner_libraries {corner} {
  set libraries [list $::env(ECO_LIB_DIR)/sg13g2_stdcell_[dict get $::env(CORNER_SUFFIX_$corner) stdcell].lib]
  foreach master $::env(MACRO_MASTERS) {
    lappend libraries $::env(SRAM_DIR)/lib/${master}_[dict get $::env(CORNER_SUFFIX_$corner) sram].lib
  }
  return $libraries
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# Keep the kit's exclusions and the banned cells out of every repair
proc read_names {path} {
  set handle [open $path]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend names $name
    }
  }
  close $handle
  return $names
}
set banned [read_names $::env(BANNED_CELLS_FILE)]
set_dont_use [concat [read_names $::env(DONT_USE_FILE)] $banned]

# Load the stage's database in both modes
read_db $::env(REV1_INPUT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
source $::env(ECO_WIRE_RC_FILE)
set_wire_rc -signal -layers $::env(SIGNAL_WIRE_RC_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_WIRE_RC_LAYERS)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
}

# Read the via resistance of the updated technology LEF
set cut_resistance [dict create]
set handle [open $::env(ECO_TECH_LEF)]
set layer ""
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_resistance $layer $ohms
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $handle
foreach via {Via1 Via2 Via3 Via4} {
  if {![dict exists $cut_resistance $via]} {
    error "rev1: no resistance for $via in $::env(ECO_TECH_LEF)"
  }
}

# Extract with the raised capacitance, for each corner
# As in the kit-update ECO: the LEF's via resistance for the extraction, the
# flow's wire values back after it, and the corner's capacitance factor on a
# copy of the SPEF for the functional and the shift scene of each corner.
proc read_extracted_rev1 {name} {
  set technology [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$technology findLayer $layer] setResistance $ohms
  }
  set spef $::rev1_dir/$name.spef
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $spef
  source $::env(ECO_WIRE_RC_FILE)

  set handle [open $spef]
  set text [read $handle]
  close $handle
  foreach corner $::env(CORNERS) {
    set scale [dict get $::env(RCX_CORNER_SCALE) $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "rev1: $spef has no capacitance unit of 1 PF"
    }
    set corner_spef $::rev1_dir/${name}_$corner.spef
    set handle [open $corner_spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $corner_spef
    read_spef -corner shift_$corner $corner_spef
    file delete $corner_spef
  }
  puts "rev1: $name parasitics extracted"
}

# Instances of the start by name, with master and place
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $states
}

proc report_electrical {label} {
  foreach {kind command} {slew sta::max_slew_violation_count capacitance sta::max_capacitance_violation_count
                          fanout sta::max_fanout_violation_count} {
    puts "rev1: $label, $kind misses [$command]"
  }
}

# Ends under a hold margin, by mode and corner
set hold_scenes [dict create]
foreach corner $::env(CORNERS) {
  dict set hold_scenes [list func $corner] $corner
  dict set hold_scenes [list shift $corner] shift_$corner
}
proc hold_slack {scene pin} {
  set paths [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin] -endpoint_path_count 1]
  if {$paths eq {}} {
    error "rev1: $pin has no hold path in scene $scene"
  }
  return [get_property [lindex $paths 0] slack]
}
