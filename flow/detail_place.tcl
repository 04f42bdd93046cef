# Repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_scan_stitch
set block [ord::get_db_block]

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
