# Copy of a routed database with a transit bit that skips the centre stage and a centre register out of its fence
read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no register $name" }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] drives no net"
}

# Bit 5 from the west stage straight to the out stage
set out [register {transit.out_data\[5\]$_DFF_P_}]
set west [register {transit.west_data\[5\]$_DFF_P_}]
set data [$out findITerm D]
$data disconnect
$data connect [output_net $west]
puts "case: D of [$out getName] on [[output_net $west] getName]"

# Centre register 20 um east of its fence
set centre [register {transit.centre_data\[9\]$_DFF_P_}]
set fence [lindex [[$block findRegion transit_centre] getBoundaries] 0]
set y [lindex [$centre getLocation] 1]
$centre setLocation [expr {[$fence xMax] + 20 * [$block getDbUnitsPerMicron]}] $y
puts "case: [$centre getName] moved to [$centre getLocation]"

write_db $::env(CASE_OUT)
