# rxfe detailed route

source flow/common.tcl

# Resume point
# The router writes its database after every pass, and a run that was stopped
# starts again from the last snapshot that reads back whole. Snapshots count
# only while the stage's input hash is the one they were made with.
set snapshot_root $build/route_snapshots
set inputs_hash [read [open $build/hash/route.sha]]
set saved_hash ""
if {[file exists $snapshot_root/inputs.sha]} {
  set saved_hash [read [open $snapshot_root/inputs.sha]]
}
if {$saved_hash ne $inputs_hash} {
  file delete -force $snapshot_root
}
file mkdir $snapshot_root
set hash_file [open $snapshot_root/inputs.sha w]
puts -nonewline $hash_file $inputs_hash
close $hash_file

set snapshots {}
foreach run_dir [lsort -dictionary [glob -nocomplain -type d $snapshot_root/run*]] {
  foreach snapshot [lsort -dictionary [glob -nocomplain $run_dir/drt_iter*.odb]] {
    lappend snapshots $snapshot
  }
}
set start_db $build/6_1_global_route.odb
foreach snapshot [lreverse $snapshots] {
  set trial [odb::dbDatabase_create]
  # A database that failed to read is left alone, since destroying one
  # that was read in part crashes the tool.
  if {![catch {odb::read_db $trial $snapshot} message]} {
    odb::dbDatabase_destroy $trial
    set start_db $snapshot
    break
  }
  puts "route: $snapshot does not read back ($message)"
}
set run_dir $snapshot_root/run[expr {[llength [glob -nocomplain -type d $snapshot_root/run*]] + 1}]
file mkdir $run_dir
puts "route: starting from $start_db"

read_db $start_db
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  fail "[file tail $start_db] holds no global routes"
}

# The router stops after 32 passes. What is left then is counted below, and a
# run that needs more passes is looked at rather than left to run.
detailed_route_debug -snapshot_dir $run_dir
set_debug_level DRT snapshot 1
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
puts $summary "started_from [file tail [file dirname $start_db]]/[file tail $start_db]"
close $summary
if {$violations || $antennas} {
  puts "FLOW MISS: detailed route left $violations violations and $antennas antenna nets"
}
file delete -force $snapshot_root
