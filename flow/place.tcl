# rxfe placement repair and legalization

source flow/common.tcl
read_db $build/4_1_global_place.odb
read_constraints
set_repair_limits
set_layer_parasitics
# Delay cells are kept for hold repair after the clock tree
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* HB* A2O1A1Ixp33_ASAP7_75t_*}

# Port buffers
# test_mode is under case analysis in the flow SDC, which buffer_ports skips
buffer_ports -inputs -outputs
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_buffer -net_name test_mode_buffered

# Tie cells
# Synthesis leaves one cell for each constant, and the routed block had one
# TIEHIx1 driving 1,165 pins across the die with 31 ns of slew. Each load now
# gets a tie cell of its own beside it.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^TIE(HI|LO)x1_} $name -> level]} {
      set pin [dict get {HI H LO L} $level]
      if {[llength [get_cells -quiet -filter "ref_name == $name" *]]} {
        repair_tie_fanout -separation 1 $name/$pin
      }
    }
  }
}

# Electrical repair
# test_mode is held at 0 by case analysis, so repair would leave its net as it
# is. It is released for this repair, which then buffers it to every clock gate.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_electrical
set_case_analysis 0 [get_ports test_mode]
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
