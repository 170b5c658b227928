# rxfe floorplan: outline, macros, pins, transit fences and taps

source flow/common.tcl

read_verilog $build/1_synth.v
link_design rxfe
read_constraints
check_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# Outline
# Derived from the synthesis at HB1_TAPS = 23: 16,373 um2 of cells and 7,491 um2
# of macros at 52% utilization give 45,892 um2, laid out 1.6 to 1 as 627 rows by
# 5,016 sites. The south-to-north macro stack (schedule 84 um, band 20 um,
# 128x64 row 33.6 um) needs 137.6 um of the 169.29 um. A netlist that moves the
# start utilization out of 47 to 57% needs a new outline.
set core_width 270.864
set core_height 169.290
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, start utilization %.1f%%" \
        $core_width $core_height $cell_area $macro_area [expr {100 * $start_utilization}]]
if {$start_utilization < 0.47 || $start_utilization > 0.57} {
  fail [format "start utilization %.1f%% is outside 47 to 57%%" [expr {100 * $start_utilization}]]
}
set band_height 20.0

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro groups
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set schedule [macros_of fakeram_256x128 *control*]
foreach lane {0 1} {
  set history($lane) [macros_of fakeregfile_64x64 *lane${lane}*]
  set buffers($lane) [macros_of fakeregfile_128x64 *lane${lane}*output_stage*]
  set fifo($lane) {}
  foreach name [macros_of fakeregfile_128x64 *lane${lane}*] {
    if {$name ni $buffers($lane)} { lappend fifo($lane) $name }
  }
  if {[llength $history($lane)] != 4 || [llength $buffers($lane)] != 4 || [llength $fifo($lane)] != 1} {
    fail "lane $lane macros: [llength $history($lane)] history, [llength $buffers($lane)] buffers, [llength $fifo($lane)] FIFO"
  }
}
if {[llength $schedule] != 2} { fail "found [llength $schedule] schedule macros" }
set placed_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr placed_macros }
}
if {$placed_macros != 20} { fail "expected 20 macros, found $placed_macros" }

# Macro columns
# Pairs stand back to back with their pins facing outwards, R0 (pins west) on
# the left and MY (pins east) on the right. Lane 1 mirrors lane 0 about the centre.
set narrow 8.36
set pair_width [expr {2 * $narrow}]
set schedule_width 16.72
set centre [expr {$core_width / 2}]
set lane_space [expr {$centre - $schedule_width}]
set channel [expr {min(20.0, ($lane_space - 2 * $pair_width) / 3)}]
if {$channel < 14.0} { fail [format "channels of %.1f um between the lane macros" $channel] }
set pair_x [list [expr {$lane_space - 2 * $channel - 2 * $pair_width}] [expr {$lane_space - $channel - $pair_width}]]
set history_y [expr {$core_height / 3 - 14.0}]
set north_y [expr {$core_height - 33.6}]

# A macro width is no whole number of sites, so a back-to-back partner stands
# one site fraction (10 or 20 nm) away. Rows are taken in steps of eight
# (2.16 um), where the macros' M4 pins fall on the M4 tracks.
proc snap_x {x} {
  global site_width
  return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}

proc snap_y {y} {
  return [expr {floor($y / 2.16 + 1e-6) * 2.16}]
}

proc put_macro {name x y orientation} {
  global margin
  place_macro -macro_name $name -location [list [expr {$margin + $x}] [expr {$margin + $y}]] \
    -orientation $orientation -exact
}

set narrow_step [expr {ceil($narrow / $site_width - 1e-6) * $site_width}]

proc put_pair {names x y lane} {
  global core_width narrow narrow_step
  set y [snap_y $y]
  if {$lane == 0} {
    set left [snap_x $x]
    put_macro [lindex $names 0] $left $y R0
    put_macro [lindex $names 1] [expr {$left + $narrow_step}] $y MY
  } else {
    set right [snap_x [expr {$core_width - $x - $narrow}]]
    put_macro [lindex $names 0] $right $y MY
    put_macro [lindex $names 1] [expr {$right - $narrow_step}] $y R0
  }
}

set schedule_left [snap_x [expr {$centre - $schedule_width}]]
put_macro [lindex $schedule 0] $schedule_left 0 R0
put_macro [lindex $schedule 1] [expr {$schedule_left + ceil($schedule_width / $site_width - 1e-6) * $site_width}] 0 MY
foreach lane {0 1} {
  put_pair [lrange $history($lane) 0 1] [lindex $pair_x 0] $history_y $lane
  put_pair [lrange $history($lane) 2 3] [lindex $pair_x 1] $history_y $lane
  put_pair [lrange $buffers($lane) 0 1] [lindex $pair_x 0] $north_y $lane
  put_pair [lrange $buffers($lane) 2 3] [lindex $pair_x 1] $north_y $lane
}
set fifo_left [snap_x [expr {$centre - $narrow_step}]]
put_macro [lindex $fifo(0) 0] $fifo_left [snap_y $north_y] R0
put_macro [lindex $fifo(1) 0] [expr {$fifo_left + $narrow_step}] [snap_y $north_y] MY

# Macro legality
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} { fail "$name is [$inst getOrient]" }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
    fail "$name is off the placement grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is outside the core"
  }
  foreach side [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$side > 2.16 * $dbu && $side < 14.0 * $dbu} { fail "$name is [expr {$side / double($dbu)}] um from the core edge" }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach a $boxes {
  foreach b $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {$name_a >= $name_b} continue
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} { fail "$name_a overlaps $name_b" }
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap > $site_width * $dbu && $gap < 14.0 * $dbu && min($gap_x, $gap_y) < 0} {
      fail "channel of [expr {$gap / double($dbu)}] um between $name_a and $name_b"
    }
  }
}
puts [format "macros: lane channels %.2f um, pair columns at %.2f and %.2f um" $channel {*}$pair_x]

# Transit band
set band_bottom [expr {84.0 + ($north_y - 84.0 - $band_height) / 2}]
set band_top [expr {$band_bottom + $band_height}]

# Pins
# Every pin takes its own track of its layer, spread evenly over its stretch of edge.
proc put_pins {ports edge from to} {
  global die_width die_height margin
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set pitch 0.048
  set first [expr {int(ceil(($margin + $from - 0.012) / $pitch))}]
  set last [expr {int(floor(($margin + $to - 0.012) / $pitch))}]
  set count [llength $ports]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < $count} { fail "$count pins do not fit on the $edge edge between $from and $to um" }
  set i 0
  foreach port $ports {
    set along [expr {0.012 + ($first + int(($i + 0.5) * $tracks / $count)) * $pitch}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
    }
    # M5 runs upright on the south and north edges, M4 across on the west and east edges
    set size [expr {$edge in {south north} ? {0.024 0.192} : {0.192 0.024}}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

proc ports_like {args} {
  set found {}
  foreach pattern $args {
    set names {}
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

set lane0_left [lindex $pair_x 0]
set lane0_right [expr {[lindex $pair_x 1] + $pair_width}]
put_pins [ports_like adc0_*] south 10.0 [expr {$centre - 10.0}]
put_pins [ports_like adc1_*] south [expr {$centre + 10.0}] [expr {$core_width - 10.0}]
put_pins [ports_like dem0_*] north $lane0_left $lane0_right
put_pins [ports_like dem1_*] north [expr {$core_width - $lane0_right}] [expr {$core_width - $lane0_left}]
put_pins [ports_like transit_in_valid transit_in_data*] west $band_bottom $band_top
put_pins [ports_like transit_out_valid transit_out_data*] east $band_bottom $band_top
put_pins [ports_like ring_in_valid ring_in_data* ring_out_valid ring_out_data*] west 2.0 [expr {$band_bottom - 30.0}]
put_pins [ports_like epoch_* core_clk ring_clk core_rst_n ring_rst_n scan_en test_mode] west \
  [expr {$band_bottom - 30.0}] [expr {$band_bottom - 20.0}]
put_pins [ports_like scan_in* scan_out*] west [expr {$band_bottom - 20.0}] [expr {$band_bottom - 2.0}]
foreach port [get_ports *] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "pin [get_full_name $port] is not placed" }
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Scan flops
# The swap makes new instances, so it comes before the fences take their members.
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

# Transit fences
# Each stage of 385 registers gets its own inclusive region, so that the bus
# moves across the die in two hops of about half its width.
set fence_width 16.0
set fences [list west 0.0 centre [expr {$centre - $fence_width / 2}] out [expr {$core_width - $fence_width}]]
foreach {stage x} $fences {
  set region [odb::dbRegion_create $block transit_$stage]
  odb::dbBox_create $region \
    [expr {round(($margin + $x) * $dbu)}] [expr {round(($margin + $band_bottom) * $dbu)}] \
    [expr {round(($margin + $x + $fence_width) * $dbu)}] [expr {round(($margin + $band_top) * $dbu)}]
  set group [odb::dbGroup_create $region transit_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "transit?${stage}_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members != 385} { fail "transit $stage stage has $members registers" }
}

# Mixer context rings
# Regions that held each lane's 438 context registers beside its ADC pins
# took placement from TNS -97.4 ns to -7.5 ns, but the carriers' initial
# frequency and ramp, which both lanes load, then crossed the schedule macros
# and global route kept 1,400 overflows against 6 without them. The rings are
# placed by wirelength until a placement that routes replaces the regions.

write_db $build/2_floorplan.odb
