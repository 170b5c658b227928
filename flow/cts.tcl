# rxfe clock tree: one register tree per clock, macros hung on its leaves

source flow/common.tcl
read_db $build/4_place.odb
read_constraints
set_layer_parasitics
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* TAPCELL* FILLER* DECAP* A2O1A1Ixp33_ASAP7_75t_*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. We take their clock pins off before the tree is built
# and hang them on the register tree of their own clock afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name {clk rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# Half perimeter in um of the pins of the given iterms
proc pin_span {iterms} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { return 0.0 }
  return [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Clock gate clones
# A gate whose registers lie far apart gets a clone for each group of them, so
# that no gated leaf spans more than about 40 um. On the fifth pass's first
# global route the register block's word gates drove eight registers over up
# to 80 um, with 406 ps of clock slew and the latest arrivals of the block.
# Small groups are split too, since a clone at the centre of three registers
# far apart stood 39 um from two of them, which came 100 ps late.
proc split_by_span {iterms limit} {
  if {[llength $iterms] < 2 || [pin_span $iterms] <= $limit} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_span [lrange $sorted $half end] $limit]]
}

set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { lappend sinks $iterm }
  }
  if {[llength $sinks] != [llength [$gclk getITerms]] - 1} continue
  set groups [split_by_span $sinks 40]
  if {[llength $groups] < 2} continue
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $master gate_clone_$clones]
    foreach pin {CLK ENA SE} {
      set pin_net [[$gate findITerm $pin] getNet]
      if {$pin_net ne "NULL"} { [$clone findITerm $pin] connect $pin_net }
    }
    set net [odb::dbNet_create $block gate_clone_net_$clones]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts "cts: [$gate getName] split into [llength $groups] gates over [format %.0f [pin_span $sinks]] um"
}
puts "cts: $clones clock gate clones"
detailed_placement

# Clone enables
# A gate's enable now reaches every clone, up to 110 um apart. Unbuffered,
# one such net had 1.2 ns of slew at global route.
set_repair_limits
estimate_parasitics -placement
repair_electrical
detailed_placement
global_connect

# Register tree
repair_clock_inverters
# The gates are clustered within 40 um. The builder's own clusters reached
# 168 um, and their nets were the longest of the gate tree when routed.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 4 -macro_clustering_max_diameter 40 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Macros on the leaves
# Each macro gets a leaf buffer of its own, a sibling of the leaf buffer
# nearest to its clock pins. Hung straight on that leaf, the 25 fF pins and
# their wire made the macro 60 ps later than the mean register.
proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB|CLKBUF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Tree buffers below this net that drive registers
# A buffer that drives only clock gates sits high in the gate tree, and a
# history macro hung beside one came 112 ps ahead of the mean register.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_tree_buffer $inst]} continue
      set below [output_net $inst]
      if {$below eq "NULL"} continue
      lappend pending $below
      foreach load [$below getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

array unset macro_loads
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set parent $root
  set best_distance 0
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$parent eq $root || $distance < $best_distance} {
      set parent [[$leaf findITerm A] getNet]
      set best_distance $distance
    }
  }
  $iterm connect $parent
  set inst [$iterm getInst]
  if {$parent eq $root} {
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] stays on [$root getName], which has no tree"
    continue
  }
  lappend macro_loads([$inst getName],[$parent getName]) [list $iterm $x $y]
}

set count 0
set macro_buffers {}
foreach key [lsort [array names macro_loads]] {
  lassign [split $key ,] macro net_name
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $macro_loads($key) {
    lassign $load iterm x y
    lappend pins $macro/[[$iterm getMTerm] getName]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / double([llength $pins] * $dbu)}] [expr {$sum_y / double([llength $pins] * $dbu)}]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net_name -load_pins $pins -location $location \
    -buffer_name macro_clkbuf_$count -net_name macro_clknet_$count
  set macro_iterm [lindex $macro_loads($key) 0 0]
  set buffer [net_driver [$macro_iterm getNet]]
  puts "cts: [join $pins { }] on [$buffer getName] below $net_name"
  lappend macro_buffers $buffer [lindex $pins 0]
  incr count
}

# The builder leaves its buffers where it put them, some on top of one
# another, and the rounds below must see the tree as it will be placed.
detailed_placement

# Macro leaf level
# With 50 fF of clock pins the macro leaf is slower than a register leaf.
# One that arrives over 25 ps after the mean register at the slow corner is
# moved up one level of the tree.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach clock {core_clk ring_clk} {
  set mean($clock) [mean_clock_arrival $clock slow]
}
foreach {buffer macro_pin} $macro_buffers {
  set vertex [lindex [[get_pins $macro_pin] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    set late [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean($clock)}]
    set input [$buffer findITerm A]
    set upper [net_driver [$input getNet]]
    if {$late > 25 && $upper ne "NULL" && [is_tree_buffer $upper]} {
      set net [[$upper findITerm A] getNet]
      $input disconnect
      $input connect $net
      puts [format "cts: %s moved up to %s, it was %.1f ps late" [$buffer getName] [$net getName] $late]
    } else {
      puts [format "cts: %s arrives %.1f ps after the mean" [$buffer getName] $late]
    }
  }
}

# Delay buffers
# The tree builder puts the clock gates on a tree of its own and delays it by
# chains of delay buffers to match the register tree, without counting the
# gate and the small tree below each gate. In a trial the register block's
# gated words arrived 60 ps after the mean register. A delay buffer whose
# registers arrive over 25 ps late is taken out, its loads joined to its
# input net, for at most three rounds. Moving the gates themselves up the
# tree instead piled 50 gates onto one net near the root (124 ps of slew).
proc registers_below {net} {
  set found {}
  foreach current [nets_below $net] {
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend found [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $found
}

# The net and the clock nets below it, through tree buffers and clock gates
proc nets_below {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        set below [output_net $inst]
        if {$below ne "NULL"} {
          lappend pending $below
          lappend found $below
        }
      }
    }
  }
  return $found
}

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set arrival [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set mean_core [mean_clock_arrival core_clk slow]

  # Late delay buffers, latest first
  set candidates {}
  foreach buffer [$block getInsts] {
    if {![string match delaybuf_* [$buffer getName]]} continue
    set sum 0.0
    set count 0
    foreach pin [registers_below [output_net $buffer]] {
      if {![dict exists $arrival $pin]} continue
      set sum [expr {$sum + [dict get $arrival $pin]}]
      incr count
    }
    if {!$count} continue
    set late [expr {$sum / $count - $mean_core}]
    if {$late > 25} { lappend candidates [list $late $count $buffer] }
  }

  # One buffer of a chain a round, since the arrivals are those before the round
  array unset touched
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate late count buffer
    set input_net [[$buffer findITerm A] getNet]
    set output [output_net $buffer]
    if {[info exists touched([$input_net getName])] || [info exists touched([$output getName])]} continue
    set touched([$input_net getName]) 1
    foreach net [nets_below $output] { set touched([$net getName]) 1 }
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    puts [format "cts: round %d, %s taken out, its %d registers were %.1f ps late" \
            $round [$buffer getName] $count $late]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  puts "cts: round $round took out $removed delay buffers"
  if {!$removed} break
}

# Clock gates
# The delay-buffer rounds leave the gated branches from 35 ps early to 30 ps
# late against the mean register. Each gate whose registers are more than
# 8 ps off is moved to the net of the gate tree, within 25 um of it, whose
# arrival makes up the difference, in two rounds. A move must promise at
# least 5 ps, and no net takes more than three extra gates, nor any gate once
# it has five loads or spans 50 um. Gate tree buffers left without loads are
# removed. Register tree nets are not used, because three gates with their
# wire on an upper net of the register tree slowed every register below it.
proc slow_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk slow]} { return "" }
  return [sta::time_sta_ui [dict get $found core_clk slow]]
}

# Slow arrival at each core_clk sink
proc register_arrivals {} {
  set arrival [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    dict set arrival [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrival
}

proc mean_arrival {arrival pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {![dict exists $arrival $pin]} continue
    set sum [expr {$sum + [dict get $arrival $pin]}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# The nets from each gate up to the clock port, with the arrival at each pin
proc gate_tree_nets {gates} {
  array set seen {}
  set found {}
  foreach gate $gates {
    set net [[[lindex $gate 0] findITerm CLK] getNet]
    while {![info exists seen([$net getName])]} {
      set seen([$net getName]) 1
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_tree_buffer $driver]} break
      set points {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set arrival [slow_arrival $iterm]
        if {$arrival ne ""} { lappend points {*}[lrange [$iterm getAvgXY] 1 2] $arrival }
      }
      if {[llength $points]} { lappend found [list $net $points] }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $found
}

proc remove_idle_buffers {block} {
  set total 0
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![is_tree_buffer $inst]} continue
      set output [output_net $inst]
      if {$output eq "NULL"} continue
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    incr total $removed
  }
  return $total
}

# Gates of core_clk whose input comes from the port through tree buffers only
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  while {[set driver [net_driver $net]] ne "NULL" && [is_tree_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne [[$block findBTerm core_clk] getNet]} continue
  lappend gates [list $inst [registers_below [output_net $inst]]]
}

array unset extra_gates
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set arrival [register_arrivals]
  set mean_core [mean_clock_arrival core_clk slow]
  set nets [gate_tree_nets $gates]

  set moved 0
  foreach gate $gates {
    lassign $gate inst registers
    set gate_mean [mean_arrival $arrival $registers]
    if {$gate_mean eq ""} continue
    set late [expr {$gate_mean - $mean_core}]
    if {abs($late) <= 8} continue
    set clk [$inst findITerm CLK]
    set current [$clk getNet]
    set target [expr {[slow_arrival $clk] - $late}]
    lassign [$clk getAvgXY] found x y
    set best ""
    set best_score 0
    foreach entry $nets {
      lassign $entry net points
      if {$net ne $current && [info exists extra_gates([$net getName])] && $extra_gates([$net getName]) >= 3} continue
      set distance Inf
      foreach {point_x point_y point_arrival} $points {
        set point_distance [expr {(abs($point_x - $x) + abs($point_y - $y)) / double($dbu)}]
        if {$point_distance < $distance} {
          set distance $point_distance
          set net_arrival $point_arrival
        }
      }
      if {$distance > 25} continue
      if {$net ne $current && ([llength [$net getITerms]] > 5 || [pin_span [concat [$net getITerms] [list $clk]]] > 50)} continue
      # About 0.15 ps a micron of new wire, and a little against long wires
      set error [expr {abs($net_arrival + 0.15 * $distance - $target)}]
      if {$net ne $current && $error > abs($late) - 5} continue
      set score [expr {$error + 0.05 * $distance}]
      if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq "" || $best eq $current} continue
    incr extra_gates([$current getName]) -1
    incr extra_gates([$best getName])
    $clk disconnect
    $clk connect $best
    puts [format "cts: round %d, %s moved to %s, its registers were %.1f ps late" \
            $round [$inst getName] [$best getName] $late]
    incr moved
  }
  puts "cts: round $round moved $moved clock gates and removed [remove_idle_buffers $block] idle buffers"
  if {!$moved} break
}

# Early gates
# A gate whose registers still arrive over 12 ps ahead of the mean register
# gets a buffer before its clock pin, up to three in a chain. The stream's
# output gates hang on a register leaf five levels from the port, 34 ps
# early, with no later gate-tree net near them to move to.
set delayed 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set arrival [register_arrivals]
  set mean_core [mean_clock_arrival core_clk slow]
  set inserted 0
  foreach gate $gates {
    lassign $gate inst registers
    set gate_mean [mean_arrival $arrival $registers]
    if {$gate_mean eq "" || $gate_mean - $mean_core >= -12} continue
    set clk [$inst findITerm CLK]
    lassign [$clk getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$clk getNet] getName] \
      -load_pins [list [$inst getName]/CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name gate_delay_$delayed -net_name gate_delay_net_$delayed
    puts [format "cts: round %d, gate_delay_%d before %s, its registers were %.1f ps early" \
            $round $delayed [$inst getName] [expr {$mean_core - $gate_mean}]]
    incr delayed
    incr inserted
  }
  puts "cts: round $round put $inserted delay buffers before early gates"
  if {!$inserted} break
}
detailed_placement

# Tree cells stay where the tree was balanced
# The repair's legalization moved leaf buffers and gate clones up to 12 um,
# which made the register block's words 46 ps later than the rounds had left
# them, so every later legalization works around the tree.
set fixed 0
foreach port {core_clk ring_clk} {
  foreach net [nets_below [[$block findBTerm $port] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver isFixed]} continue
    $driver setPlacementStatus FIRM
    incr fixed
  }
}
puts "cts: $fixed tree cells fixed in place"

# Port budgets
# The SDC measures the mean clock arrival once the tree exists, so it is read
# again before any timing repair.
read_constraints
source flow/rxfe_tree.sdc
estimate_parasitics -placement
check_constraints
report_stage_timing cts

# Setup and hold repair
# Routed parasitics took about 10 ps from the worst hold slack of the test
# block, so hold is repaired to a 15 ps margin here and at global route.
repair_timing -setup -repair_tns 100 -max_utilization 85
repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -max_utilization 85
detailed_placement -max_displacement {500 100}
optimize_mirroring

# Results
global_connect
check_supplies
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
estimate_parasitics -placement
report_stage_timing cts_repaired
report_paths 20 $build/cts_paths.rpt

set report [open $build/cts_clock.rpt w]
foreach clock {core_clk ring_clk} {
  foreach corner {slow fast} {
    puts $report [format "%s %s: mean register arrival %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $report
sta::redirect_file_append_begin $build/cts_clock.rpt
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
sta::redirect_file_end
puts [read [open $build/cts_clock.rpt]]

write_db $build/5_cts.odb
