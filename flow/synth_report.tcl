# Cell count and threshold-voltage mix of the synthesized netlist

source flow/common.tcl
read_verilog $build/1_synth.v
link_design rxfe

set total 0
set logic 0
set slvt 0
array set kinds {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    incr kinds(macro)
    continue
  }
  incr total
  if {[string match _SL [string range $master end-2 end]]} { incr slvt }
  if {[regexp {^(BUF|TIE|HB)} $master]} {
    incr kinds(buffer_tie)
  } else {
    incr logic
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master]} { incr kinds(sequential) }
  }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
puts [format "synthesis: %d cells, %d logic cells (buffers and ties aside), %d sequential, %d macros" \
        $total $logic $kinds(sequential) $kinds(macro)]
puts [format "synthesis: SLVT %d cells, %.1f%% of all" $slvt $share]
if {$share > 35.0} { fail "SLVT share over 35%" }
