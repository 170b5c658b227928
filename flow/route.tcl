# rxfe routing: global route with repair, antennas, detailed route

source flow/common.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_layer_parasitics
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* TAPCELL* FILLER* DECAP*}

# Layers
# Signals stay off M1, which holds the cell pins and the rails. Clocks use the
# upper layers that the tree was estimated on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -max_utilization 85
detailed_placement -max_displacement {500 100}
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage_timing global_route_repaired
report_paths 20 $build/route_paths.rpt

# Antennas
# The kit has no antenna rules, so a violation here means a changed technology LEF.
if {[check_antennas -report_file $build/route_antennas_global.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement
}

# Detailed route
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $build/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $build/route_drc.rpt]]]]
}
if {$violations} {
  fail "detailed route left $violations violations, see $build/route_drc.rpt"
}
if {[check_antennas -report_file $build/route_antennas.rpt]} {
  fail "antenna violations after detailed route, see $build/route_antennas.rpt"
}

write_db $build/6_route.odb
