# rxfe global placement and scan stitching

source flow/common.tcl
read_db $build/3_pdn.odb
read_constraints
set_layer_parasitics
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* HB* A2O1A1Ixp33_ASAP7_75t_*}

# Synthesis buffers
# ABC buffers wide fanouts as long chains of BUFx2 and HB1 delay cells, 15 deep on some
# multiplier inputs. They are all taken out here and repair_design builds real trees.
remove_buffers

# Global placement
# Timing-driven reweighting runs a virtual repair of all 150,000 cells in every round, which took
# over half an hour here, so placement is wirelength driven and the repair stages follow.
# Placement is routability driven because the resampler logic between the output buffer macros
# and the transit band left no horizontal tracks there, and global route took a 15.8 um net on
# the resampler's risk path 119 um round by the north edge (17.4 fF against 2.8 fF estimated).
global_placement -density 0.60 -pad_left 1 -pad_right 1 -routability_driven

# Scan chains by location
source flow/scan_stitch.tcl
read_constraints

# Checks
global_connect
check_supplies
estimate_parasitics -placement
check_constraints
report_stage_timing global_place

write_db $build/4_1_global_place.odb
