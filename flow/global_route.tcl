# rxfe global route, with repair on its parasitics

source flow/common.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
source flow/rxfe_tree.sdc
set_layer_parasitics
# Scan flops may be resized among the SDFH drives, since the worst path of the
# tree stage started at an SDFHx1 that drove 22 loads with 307 ps of slew.
set_dont_use {DFFHQx4_ASAP7_75t_* SDFL* ICG* TAPCELL* FILLER* DECAP*}

# Layers
# Signals stay off M1, which holds the cell pins and the rails. Clocks use the
# upper layers that the tree was estimated on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Global route
pin_access
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $build/global_route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# Overflow
# The congestion report lists one entry for each overflowed gcell edge. With
# any overflow the database is kept for the congestion map, and the stage
# fails so that detailed routing does not start.
proc overflow_count {file} {
  if {![file exists $file]} { return 0 }
  return [llength [regexp -all -inline -line {^violation type} [read [open $file]]]]
}
set overflow [overflow_count $build/global_route_congestion.rpt]
if {$overflow} {
  write_db $build/6_1_global_route_overflow.odb
  fail "global route left $overflow overflowed gcells, see $build/global_route_congestion.rpt"
}

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -max_utilization 85
detailed_placement -max_displacement {500 100}

# Setup after legalization
# At the tree stage, legalizing the hold buffers at the macro inputs moved the
# lane 0 HB2 product rows and took setup from +0.04 to -261 ps, so setup is
# repaired once more on the legal placement.
repair_timing -setup -repair_tns 100 -max_utilization 85
detailed_placement -max_displacement {500 100}
write_db $build/6_1_global_route_repaired.odb

# Route again after repair
# The incremental route after repair stopped on congestion (GRT-0116) where
# the first route had none, because it does not run the extra rip-up passes.
# If it leaves overflow, the repaired design is routed again from scratch.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/global_route_congestion_repair.rpt
set overflow [overflow_count $build/global_route_congestion_repair.rpt]
if {$overflow} {
  puts "global route: $overflow overflowed gcells after the incremental route, routing again"
  global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $build/global_route_congestion_repair.rpt
  set overflow [overflow_count $build/global_route_congestion_repair.rpt]
}
if {$overflow} {
  write_db $build/6_1_global_route_overflow.odb
  fail "global route after repair left $overflow overflowed gcells"
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
estimate_parasitics -global_routing
report_stage_timing global_route_repaired
report_paths 20 $build/global_route_paths.rpt

# Antennas
# The kit's technology LEF has no antenna rules, so a violation here means
# that the LEF has changed.
if {[check_antennas -report_file $build/global_route_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement
}

write_db $build/6_1_global_route.odb
