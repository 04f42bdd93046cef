# Extraction as sign-off does it
#
# The flow's wire values (set_layer_rc, from the kit's flow configuration)
# put 2 ohm on each via into the database's technology, where the technology
# LEF gives 20 ohm a cut, and every later session that reads the database
# extracts with them. Sign-off extracts with the LEF's values, and scales the
# rules' nominal capacitance by each corner's factor. With the flow's vias the
# clock branches that launch and capture apart read short, and hold read
# 0.034 to 0.040 ns looser than sign-off (run e02). Each extraction here takes
# the LEF's via resistance, and each corner reads its own scaled copy.

proc lef_cut_resistance {lef} {
  set resistance [dict create]
  set handle [open $lef]
  set layer ""
  set cut 0
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistance $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $handle
  foreach via {Via1 Via2 Via3 Via4} {
    if {![dict exists $resistance $via]} {
      error "extraction: no resistance for $via in $lef"
    }
  }
  return $resistance
}

# Give the database's cut layers the technology LEF's resistance
proc set_lef_via_resistance {} {
  set technology [ord::get_db_tech]
  dict for {layer ohms} [lef_cut_resistance $::env(TECH_LEF)] {
    [$technology findLayer $layer] setResistance $ohms
  }
}

# Write a copy of a nominal SPEF for each corner, its capacitance scaled by
# the corner's factor, and return the copies by corner
proc corner_spefs {spef} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  set copies [dict create]
  foreach corner $::env(CORNERS) {
    set scale [dict get $::env(RCX_CORNER_SCALE) $corner]
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "extraction: $spef has no capacitance unit of 1 PF"
    }
    set copy [file rootname $spef]_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle $scaled
    close $handle
    dict set copies $corner $copy
  }
  return $copies
}
