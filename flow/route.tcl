# rxfe detailed route

source flow/common.tcl
read_db $build/6_1_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  fail "6_1_global_route.odb holds no global routes"
}

# The router stops after 32 passes. What is left then is counted below, and a
# run that needs more passes is looked at rather than left to run.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 32 -verbose 1
write_db $build/6_route.odb

# Leftovers
# The database is kept with its violations, so that finishing and sign-off can
# run on it and the violations are counted there too.
set violations 0
if {[file exists $build/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $build/route_drc.rpt]]]]
}
set antennas [check_antennas -report_file $build/route_antennas.rpt]
set summary [open $build/route_summary.txt w]
puts $summary "drc_violations $violations"
puts $summary "antenna_nets $antennas"
close $summary
if {$violations || $antennas} {
  puts "FLOW MISS: detailed route left $violations violations and $antennas antenna nets"
}
