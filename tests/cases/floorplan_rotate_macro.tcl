# Copy of a placed database with a turned macro, a moved pin and a cut scan chain
read_db $::env(CASE_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R90"
    break
  }
}

set die [$block getDieArea]
set port [$block findBTerm scan_en]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
puts "case: scan_en moved to the east edge"

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    puts "case: SI of [$inst getName] disconnected"
    break
  }
}

write_db $::env(CASE_OUT)
