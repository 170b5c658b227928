# rxfe global route, with repair on its parasitics

source flow/common.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints
source flow/rxfe_tree.sdc
set_repair_limits
set_layer_parasitics
source flow/rc_correlation.tcl
# Scan flops may be resized among the SDFH drives, since the worst path of the
# tree stage started at an SDFHx1 that drove 22 loads with 307 ps of slew.
set_dont_use {DFFHQx4_ASAP7_75t_* SDFL* ICG* TAPCELL* FILLER* DECAP* A2O1A1Ixp33_ASAP7_75t_*}

# Layers
# Signals stay off M1, which holds the cell pins and the rails. Clocks use the
# upper layers that the tree was estimated on. M2 keeps less of its capacity
# than M3 because the first route used 58% of M2 against 15% of M5 and 2% of
# M7, and the detailed router then started from 47,075 violations.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Full route
# The router stops with GRT-0116 when overflow remains. The database is then
# kept for the congestion map, and the stage fails so that detailed routing
# does not start. The worst tenth of the nets by slack are routed first in
# the congestion passes, because in the fifth pass a re-route after repair
# detoured the repaired paths by up to 140 ps. Layers are assigned with wire
# resistance in view, which took the sixth pass's first route from -238.8 to
# -97.4 ps.
proc route_or_fail {name} {
  global build
  if {[catch {global_route -congestion_iterations 100 -critical_nets_percentage 10 -resistance_aware -verbose \
                -congestion_report_file $build/${name}_congestion.rpt} message]} {
    write_db $build/6_1_global_route_overflow.odb
    fail "$name: $message, see $build/${name}_congestion.rpt"
  }
  estimate_parasitics -global_routing
  report_stage_timing $name
}

estimate_parasitics -placement
pin_access
route_or_fail global_route

# Repair on global-route parasitics
# Each round repairs on the last full route's parasitics, legalizes, and
# routes the whole design again. Repair with incremental routing stopped the
# second pass with GRT-0229 (an edge usage of 65535 against 3,400).
proc setup_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
}

# Electrical repair opens every round, since each route lengthens some
# repaired nets again. In the fifth pass a NAND2xp33 drove 12 fF at 548 ps of
# slew after the last route, against the 200 ps repair limit. Setup is
# repaired with 30 ps of margin, because the next route took back 140 ps of a
# repair there.
set repair_rounds 2
for {set round 1} {$round <= $repair_rounds} {incr round} {
  # test_mode is released as at placement, since the routed clock gates'
  # scan-enable pins were up to 0.5 ns of slew at sign-off
  unset_case_analysis [get_ports test_mode]
  repair_electrical
  set_case_analysis 0 [get_ports test_mode]

  repair_timing -setup -setup_margin 30 -repair_tns 100 -max_utilization 85
  repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -max_utilization 85
  detailed_placement -max_displacement {500 100}
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  write_db $build/6_1_global_route_repaired.odb

  route_or_fail global_route_round$round
  if {[setup_wns] >= 30} break
}
report_paths 20 $build/global_route_paths.rpt

# Clock pin slew
# Sign-off holds every clock pin to 60 ps at the typical corner, which is
# about 80 ps at the slow one. The routed first pass had leaf nets of 29 fF
# whose sinks saw 128 ps at the typical corner, while the tree stage's
# estimate showed 60 ps at the slow corner, so the tree is judged here.
set clock_slews {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
  lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set over 0
foreach entry $clock_slews {
  if {[lindex $entry 0] > 80} { incr over }
}
puts [format "global_route clock slew: worst %.1f ps at %s, %d of %d clock pins over 80 ps (slow)" \
        {*}[lindex $clock_slews 0] $over [llength $clock_slews]]

# Clock arrival spread
# The second pass's tree grew from 86.8 ps of spread on placement estimates to
# 140.3 ps on extracted wires, so the spread is also read here on the routes.
dict for {clock pins} [::clock_arrival::latencies] {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      lappend times [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "global_route clock tree: %s %s, %d pins, arrival %.1f to %.1f ps, spread %.1f ps" \
            $clock $corner [llength $times] $low $high [expr {$high - $low}]]
  }
}

# Antennas
# The kit's technology LEF has no antenna rules, so a violation here means
# that the LEF has changed.
if {[check_antennas -report_file $build/global_route_antennas.rpt]} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement
}

write_db $build/6_1_global_route.odb
