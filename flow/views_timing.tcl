# rxfe timing view and parasitics at the corner in RXFE_CORNER

# Only this corner is loaded. With several in one session, every view got the
# slow clock-to-output, which hides hold at the top.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set build [expr {[info exists ::env(RXFE_BUILD)] ? $::env(RXFE_BUILD) : "build/rxfe"}]
set views $build/views
set corner $::env(RXFE_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set_thread_count [expr {[info exists ::env(RXFE_THREADS)] ? $::env(RXFE_THREADS) : 4}]

# Extraction rules
# The kit-update ECO passes its raised rules here. The file is checked before
# the database is read, which takes minutes on the full block.
set rules [expr {[info exists ::env(RXFE_RCX_RULES)] ? $::env(RXFE_RCX_RULES) : "$platform/rcx_patterns.rules"}]
if {![file exists $rules]} {
  puts "FLOW FAIL: extraction rules $rules not found"
  exit 1
}

read_db $build/6_final.odb
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Parasitics
# One set of extraction rules serves every corner, so the three SPEF files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/rxfe_$corner.spef
read_spef $views/rxfe_$corner.spef

# Timing model
set ::clock_tree_built 1
read_sdc $views/rxfe_views.sdc
report_checks -path_delay min_max -format end > $views/rxfe_${corner}_checks.rpt
write_timing_model -library_name rxfe_$corner -cell_name rxfe $views/rxfe_$corner.lib
