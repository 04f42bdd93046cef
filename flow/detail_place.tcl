# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_scan_stitch
set block [ord::get_db_block]

# Put each SRAM's capture registers at its data output pins
# Global placement pulls them toward the logic that reads them, which left
# the fill table's 59.5 fF on one output pin and its capture registers up to
# 388 um away (run g01). Each register goes just outside the macro edge
# under its pin, and legalization spreads them along that edge; the word then
# has a full cycle from the register to its readers.
set unit [$block getDbUnitsPerMicron]
set captured 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # Synthesis may have put a buffer between the pin and its register: the
    # buffer goes to the pin too.
    set cells {}
    set nets [list [$iterm getNet]]
    while {$nets ne {}} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {$cell eq $macro || ![$load isInputSignal]} {
          continue
        }
        if {[string match {sg13g2_buf_*} $master]} {
          lappend cells $cell
          lappend nets [[$cell findITerm X] getNet]
        } elseif {[string match {sg13g2_sdfrbpq*} $master]} {
          lappend cells $cell
        }
      }
    }
    foreach flop $cells {
      set height [[$flop getMaster] getHeight]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - 6 * $unit - $height}]
      } else {
        set y [expr {[$box yMax] + 6 * $unit}]
      }
      $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
      incr captured
    }
  }
}
puts "detail_place: $captured capture registers and their buffers moved to their SRAM pins"

# Buffer long and high-fanout nets, scan_en among them
estimate_parasitics -placement
repair_design

# Count the buffer tree under scan_en
set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set level [list [list [$port getNet] 0]]
set depth 0
set stages 0
set widest 0
set enables 0
set inverted_enables 0
while {$level ne {}} {
  set next {}
  foreach entry $level {
    lassign $entry net inverted
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      incr loads
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "A" && [regexp {_(buf|inv)_} $master -> kind]} {
        incr stages
        set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
        lappend next [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
      } else {
        incr enables
        incr inverted_enables $inverted
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts "detail_place: scan_en reaches $enables pins through $stages buffers and inverters,\
  $depth levels, largest fanout $widest"
if {$inverted_enables} {
  error "detail_place: $inverted_enables scan enable pins see scan_en inverted"
}

# Legalize
detailed_placement
improve_placement
check_placement -verbose

write_stage 6_place -def -verilog
