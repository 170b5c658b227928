# rxfe placement repair and legalization

source flow/common.tcl
read_db $build/4_1_global_place.odb
read_constraints
set_layer_parasitics
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG*}

# Electrical repair
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {500 100}
estimate_parasitics -placement
report_stage_timing repair_design

# Setup repair
repair_timing -setup -repair_tns 100 -max_utilization 85
detailed_placement -max_displacement {500 100}
optimize_mirroring

# Results
global_connect
check_supplies
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
estimate_parasitics -placement
check_constraints
report_stage_timing place
report_paths 20 $build/place_paths.rpt

write_db $build/4_place.odb
write_verilog $build/4_place.v
