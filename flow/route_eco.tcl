# rxfe timing ECO on the routed database

source flow/common.tcl
source flow/route_retry.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_constraints
source flow/rxfe_tree.sdc
set_layer_parasitics
source flow/rc_correlation.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {DFFHQx4_ASAP7_75t_* SDFL* ICG* TAPCELL* FILLER* DECAP* A2O1A1Ixp33_ASAP7_75t_*}
set block [ord::get_db_block]
if {![grt::have_routes]} {
  fail "6_route.odb holds no global routes"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  fail "6_route.odb holds no gcell grid"
}
set grid_x [$grid getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]

proc run_step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$name: $message"
  }
}

proc extract_routed {spef} {
  global platform
  run_step extraction {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
}

# Worst and total slack as report_stage_timing prints them (ps)
proc stage_timing {stage} {
  report_stage_timing $stage
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [dict create \
            setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
            setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
            hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
            hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

# Parasitics of the routed wires
# The extraction comes from a session of its own, so that this one starts from
# the wires exactly as the detailed route wrote them. The stage used to copy
# every wire aside, extract, and put the copies back, and its router then read
# 10,316 to 40,617 violations after the first pass for 1,502 changed nets.
# Whether the copies caused them was not checked.
define_process_corner -ext_model_index 0 X
run_step "routed parasitics" {
  read_spef -corner slow $build/route_eco_in.spef
  read_spef -corner fast $build/route_eco_in.spef
}
set before [stage_timing route]

# Pins of each net, with the place and master of their cells
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array unset old_pins
array unset old_master
array unset old_wired
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
  set old_wired([$net getName]) [expr {[$net getWire] ne "NULL"}]
}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
}

# Setup and hold repair
# Repair keeps the extracted parasitics of the nets it leaves alone and
# estimates the nets it changes from their global routes, or not at all for
# its new nets. The route_eco_estimate timing below is only a guide, because
# in a trial the hold slack of 20.2 ps that it showed after a 20 ps repair
# came out at 15.3 ps once the new nets were routed, so the margin is 10 ps.
# Buffer removal is left out, because on the full block the incremental
# global route stopped on a removed buffer's nets (GRT-0013, a net not
# present in FastRouteCore structures when merged with its neighbour).
set hold_margin 10
run_step "global route" { global_route -start_incremental }

# Slew and capacitance on the extracted wires
# The flow's repair rounds estimate every wire, and the extracted ones can
# still break the kit's limits, so the routed database gets its own round.
# It works to the kit's limits with a small margin rather than the flow's
# 200 ps, since every new buffer here is routed again.
run_step "electrical repair" { repair_design -slew_margin 10 -cap_margin 10 }
# Setup is repaired to 20 ps, because the nets that repair changes are timed on
# estimates until they are routed, and the sixth pass read 37 ps worse on
# extracted wires than on its last global route.
run_step "setup repair" {
  repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 85 -skip_buffer_removal
}
run_step "hold repair" {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -max_utilization 85
}

# Hold endpoints left inside the margin
# Hold repair stops with RSZ-0064 when it can find no move for an endpoint.
# Each such endpoint gets one delay cell in front of its pin if its setup
# slack has room for it. 60 ps is about twice the delay of HB1xp67 driving
# one flop at the slow corner.
set delay_cell HB1xp67_ASAP7_75t_R
set setup_room 60
set dbu [$block getDbUnitsPerMicron]

# Path ends do not survive a netlist edit, so endpoints are kept by name.
proc hold_endpoints {margin} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend names [get_full_name [$path_end pin]]
  }
  return $names
}

set mended 0
foreach name [hold_endpoints $hold_margin] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set setup_end [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
  if {$setup_end eq "" || [sta::time_sta_ui [$setup_end slack]] < $setup_room} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  run_step "delay cell at $name" {
    insert_buffer -buffer_cell $delay_cell -load_pins $name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  }
  incr mended
}
set unmended [hold_endpoints $hold_margin]
puts "route_eco: $mended delay cells at hold endpoints, [llength $unmended] endpoints left inside the margin"
foreach name [lrange $unmended 0 9] {
  puts "route_eco: hold endpoint left: $name"
}

# Legalization
# Cells that repair did not touch are locked, so that only new and resized
# cells move and the wires of every other cell stay valid.
set locked {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists old_master($name)]} {
    incr added
  } elseif {$old_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "route_eco: $resized cells resized, $added cells added"
run_step "detailed placement" { detailed_placement -max_displacement {500 100} }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
run_step check_placement { check_placement -verbose }
set after_repair [stage_timing route_eco_estimate]

# Rip-up
# The detailed router keeps every wire it finds, so a net whose pins changed
# or moved must lose its wire to be routed again. Repair on a routed design
# already takes the wires off the nets it changes, and any others are caught
# here.
set ripped 0
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {![info exists old_wired($name)] || $old_wired($name)} { incr rerouted }
  } elseif {![info exists old_pins($name)] || $old_pins($name) ne [net_pins $net]} {
    odb::dbWire_destroy $wire
    incr ripped
    incr rerouted
  }
}
puts "route_eco: $rerouted nets to route, $ripped of them ripped up here"

# Pins entered away from their access points
# On a reloaded database the router counts every via on a pin's metal as a
# connection. A worker that holds such a via but none of the pin's access
# points stops with DRT-1231, which the sixth pass's ECO route met on the
# long M2 pins (SE, SI, D) of untouched scan flops in its third pass. Each net
# with such a via loses its wire here, so that the router rebuilds it from the
# access points. Access is computed first with the router's own defaults.
pin_access
set risky_nets [lsort -unique [lmap risk [pin_touch_risks $block $gcell] {lindex $risk 1}]]
foreach name $risky_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr rerouted
}
puts "route_eco: wires taken off [llength $risky_nets] nets entered away from their pins' access points"

# Route again
# The detailed router works over the whole die in its first passes, even
# with nothing to route. In a trial it took three quarters of the
# CPU time of the detailed route stage and found 23 spacing violations in a
# clean layout before it cleared them, so it runs only when repair changed
# something.
set routed_again [expr {$rerouted || $resized || $added}]
set drc_report $build/route_eco_drc.rpt
file delete $drc_report
if {$routed_again} {
  # The incremental global route stops with GRT-0116 on overflow. Its
  # congestion report under -allow_congestion missed overflow in the global
  # route stage, so the router is left to judge.
  run_step "global route" { global_route -end_incremental }

  set violations [route_with_retry $drc_report $build/route_eco_drt]
  if {![design_is_routed -verbose]} {
    write_db $build/6_2_route_eco_open.odb
    fail "ECO route left nets open, see 6_2_route_eco_open.odb"
  }
} else {
  puts "route_eco: repair changed nothing, so the routed database is kept as it is"
  set violations "not_checked"
}
set antennas [check_antennas -report_file $build/route_eco_antennas.rpt]

# Extraction drops the router's patches, so it comes after the database is written.
write_db $build/6_2_route_eco.odb
extract_routed $build/route_eco.spef
set after [stage_timing route_eco]

# Summary
set summary [open $build/route_eco_summary.txt w]
puts $summary "routed_again $routed_again"
puts $summary "drc_violations $violations"
puts $summary "antenna_nets $antennas"
puts $summary "cells_resized $resized"
puts $summary "cells_added $added"
puts $summary "hold_delay_cells $mended"
puts $summary "hold_endpoints_left [llength $unmended]"
puts $summary "nets_rerouted $rerouted"
puts $summary "nets_ripped_up $ripped"
foreach {stage timing} [list route $before route_eco_estimate $after_repair route_eco $after] {
  dict for {key value} $timing {
    puts $summary [format "%s_%s %.1f" $stage $key $value]
  }
}
close $summary
puts [read [open $build/route_eco_summary.txt]]

set misses {}
if {$routed_again && $violations} {
  lappend misses "$violations routing violations"
}
if {$antennas} {
  lappend misses "$antennas antenna nets"
}
set setup_wns [dict get $after setup_wns]
set hold_wns [dict get $after hold_wns]
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend misses [format "setup WNS %.1f ps and hold WNS %.1f ps" $setup_wns $hold_wns]
}
if {[llength $misses]} {
  puts "FLOW MISS: ECO stage left [join $misses {, }]"
}
