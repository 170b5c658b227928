# Copy of a routed database with enough cells on their SLVT twins to go over 35%
read_db $::env(CASE_IN)
set db [ord::get_db]

set others {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[string match *_SL $name]} {
    incr slvt
  } else {
    lappend others $inst
  }
}

# Swap up to 40% of the core cells
set cells [expr {$slvt + [llength $others]}]
set wanted [expr {int(0.40 * $cells) - $slvt}]
set swapped 0
foreach inst $others {
  if {$swapped >= $wanted} break
  regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
if {$swapped < $wanted} { error "only $swapped of $wanted cells have an SLVT twin" }
puts [format "case: %d cells swapped, SLVT now %.1f%% of %d core cells" \
        $swapped [expr {100.0 * ($slvt + $swapped) / $cells}] $cells]

write_db $::env(CASE_OUT)
