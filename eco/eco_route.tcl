# rxfe kit-update ECO: detailed route of the ECO's global route
#
# eco/eco.tcl sources this on its database once the incremental global route
# has ended. Run on its own, it starts from the global-route database that
# eco/eco.tcl wrote before it stopped (RXFE_ECO_STOP=global_route), since the
# detailed route needs the machine's memory to itself.

if {![info exists eco_build]} {
  source flow/common.tcl
  source flow/route_retry.tcl
  set eco_build [expr {[info exists ::env(RXFE_ECO_BUILD)] ? $::env(RXFE_ECO_BUILD) : "build/rxfe_eco"}]
  set summary_file $eco_build/eco_summary.txt
  foreach file [list $eco_build/6_eco_global_route.odb $summary_file] {
    if {![file exists $file]} { fail "$file not found" }
  }
  read_db $eco_build/6_eco_global_route.odb
  if {![grt::have_routes]} { fail "6_eco_global_route.odb holds no global routes" }
}

set drc_report $eco_build/eco_drc.rpt
file delete $drc_report
set violations [route_with_retry $drc_report $eco_build/eco_drt]
if {![design_is_routed -verbose]} {
  write_db $eco_build/6_eco_open.odb
  fail "ECO route left nets open, see 6_eco_open.odb"
}
set antennas [check_antennas -report_file $eco_build/eco_antennas.rpt]
write_db $eco_build/6_eco.odb

# The route's figures join the stage's summary
set out [open $summary_file a]
puts $out "drc_violations $violations"
puts $out "antenna_nets $antennas"
close $out
set channel [open $summary_file]
puts [read $channel]
close $channel
if {$violations || $antennas} {
  puts "FLOW MISS: ECO route left $violations violations and $antennas antenna nets"
}
