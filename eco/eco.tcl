# rxfe kit-update ECO on the closed database

source flow/common.tcl
source flow/route_retry.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set eco_in [setting RXFE_ECO_IN build/rxfe/6_final.odb]
set eco_build [setting RXFE_ECO_BUILD build/rxfe_eco]
set kit [setting RXFE_ECO_KIT build/eco]
set banned_file $kit/banned_cells.txt
set raised_rc $kit/setRC_raised.tcl
set raised_rules $kit/rcx_patterns_raised.rules
foreach file [list $eco_in $banned_file $raised_rc $raised_rules] {
  if {![file exists $file]} { fail "$file not found" }
}
file mkdir $eco_build

proc run_step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$name: $message"
  }
}

read_db $eco_in
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
source flow/rxfe_tree.sdc
set_repair_limits
if {![grt::have_routes]} {
  fail "[file tail $eco_in] holds no global routes"
}

# Banned masters
set banned {}
set line_number 0
set in [open $banned_file]
while {[gets $in line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 1 || [$db findMaster $line] eq "NULL"} {
    fail "$banned_file line $line_number: '$line' is not a master of the kit"
  }
  lappend banned $line
}
close $in
if {![llength $banned]} { fail "$banned_file names no master" }
array set is_banned {}
foreach name $banned { set is_banned($name) 1 }
set_dont_use [concat $banned {DFFHQx4_ASAP7_75t_* SDFL* ICG* TAPCELL* FILLER* DECAP* A2O1A1Ixp33_ASAP7_75t_*}]

proc banned_class {name} {
  if {[regexp {^(AOI|OAI)[0-9]*3} $name]} { return aoi_oai_three_input }
  if {[string match *_SL $name]} { return slvt_below_x1 }
  return other
}

# Banned instances by class, and the SLVT share of cells with a signal pin
proc cell_counts {} {
  global is_banned block
  set counts [dict create aoi_oai_three_input 0 slvt_below_x1 0 other 0 cells 0 slvt 0 fillers 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller]} {
      dict incr counts fillers
      continue
    }
    if {[info exists is_banned($name)]} { dict incr counts [banned_class $name] }
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} continue
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts slvt }
  }
  return $counts
}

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

set counts_before [cell_counts]
puts "eco: banned instances before: [dict filter $counts_before key aoi* slvt_below* other]"

# Closed timing
# The closed database's SPEF was extracted with the kit's rules, so it gives
# the timing before the raise.
set closed_spef [setting RXFE_ECO_CLOSED_SPEF [file rootname $eco_in].spef]
if {![file exists $closed_spef]} { fail "$closed_spef not found" }
run_step "closed parasitics" {
  read_spef -corner slow $closed_spef
  read_spef -corner fast $closed_spef
}
set timing_closed [stage_timing closed]

# Raised parasitics
source $raised_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# Extraction rewrites every signal wire and drops the router's patches, so the
# wires are copied aside and put back afterwards. RXFE_ECO_RAISED_SPEF names
# a SPEF of this database from an earlier extraction with the raised rules.
set raised_spef [setting RXFE_ECO_RAISED_SPEF ""]
if {$raised_spef eq ""} {
  set raised_spef $eco_build/eco_raised_in.spef
  set saved_wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved_wires $net $copy
  }
  define_process_corner -ext_model_index 0 X
  run_step extraction {
    extract_parasitics -ext_model_file $raised_rules
    write_spef $raised_spef
  }
  foreach {net copy} $saved_wires {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net destroyParasitics
  }
  unset saved_wires
}
run_step "raised parasitics" {
  read_spef -corner slow $raised_spef
  read_spef -corner fast $raised_spef
}
set timing_raised [stage_timing raised]

# Starting state
# Fillers go before the incremental global route, which then follows every
# edit below. Nets are compared by their pins' cells, places and footprints
# rather than masters, so a cell that only changes its threshold voltage
# keeps its wires.
remove_fillers
run_step "global route" { global_route -start_incremental }

proc footprint {master} {
  global footprint_id
  set name [$master getName]
  if {[info exists footprint_id($name)]} { return $footprint_id($name) }
  set key [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    lappend key [$mterm getName] $shapes
  }
  if {![info exists ::footprint_keys($key)]} {
    set ::footprint_keys($key) [array size ::footprint_keys]
  }
  set footprint_id($name) $::footprint_keys($key)
  return $footprint_id($name)
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
                    [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array unset old_pins
array unset old_wired
array unset old_master
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old_pins([$net getName]) [net_pins $net]
  set old_wired([$net getName]) [expr {[$net getWire] ne "NULL"}]
}
foreach inst [$block getInsts] {
  set old_master([$inst getName]) [[$inst getMaster] getName]
  set old_location([$inst getName]) [$inst getLocation]
}

# Frozen cells
# Macros and registers keep their cells and places, so that the transit
# stages and the clock tree's sinks stay as the top level knows them. They
# are not set dont_touch, because repair then stops on the first net it
# would buffer in front of one (RSZ-3006). A register that repair resizes
# gets its old master back instead.
set frozen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} { lappend frozen $inst }
}

# Liberty views of the replacements
proc liberty_cell {name} {
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} { fail "no Liberty cell $name" }
  return $cell
}

proc output_function {name} {
  global output_functions
  if {[info exists output_functions($name)]} { return $output_functions($name) }
  set iterator [[liberty_cell $name] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_pwr_gnd] && [$port function] ne ""} {
      set output_functions($name) [list [$port name] [$port function]]
      return $output_functions($name)
    }
  }
  fail "$name has no output function"
}

proc input_pins {name} {
  set pins {}
  set iterator [[liberty_cell $name] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {![$port is_pwr_gnd] && [$port function] eq ""} { lappend pins [$port name] }
  }
  return [lsort $pins]
}

proc evaluate {function values} {
  array set v $values
  regsub -all {[A-Za-z][A-Za-z0-9_]*} $function {$v(&)} expression
  return [expr [string map {* && + ||} $expression]]
}

# Allowed master of a cell kind (NOR2, AND3), by threshold voltage in the
# order given and then by the smallest drive
proc allowed_master {kind flavours} {
  global db is_banned
  foreach vt $flavours {
    set best ""
    set best_drive 0
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp "^${kind}x(p?)(\[0-9\]+)(p(\[0-9\]+))?_ASAP7_75t_${vt}\$" $name -> point whole - fraction]} continue
        if {[info exists is_banned($name)]} continue
        set drive [expr {$point eq "p" ? "0.$whole" : "$whole.[expr {$fraction eq {} ? 0 : $fraction}]"}]
        if {$best eq "" || $drive < $best_drive} {
          set best $name
          set best_drive $drive
        }
      }
    }
    if {$best ne ""} { return $best }
  }
  fail "no allowed $kind cell in [join $flavours {, }]"
}

# Same-footprint twin
# A threshold-voltage twin has the same layout apart from the implant, so it
# replaces the cell in place and keeps the wires. LVT comes first because
# it is the faster of the two that the kit leaves.
proc twin_of {name} {
  global db is_banned
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} { return "" }
  foreach other {L R SL} {
    set twin ${base}_ASAP7_75t_$other
    set master [$db findMaster $twin]
    if {$other eq $vt || $master eq "NULL" || [info exists is_banned($twin)]} continue
    if {[footprint $master] != [footprint [$db findMaster $name]]} continue
    if {[output_function $twin] ne [output_function $name]} continue
    return $twin
  }
  return ""
}

# Decomposition of an AOI or OAI with a three-input group
# Each three-input group becomes an AND3 (OR3 for OAI) whose output joins the
# remaining AOI or OAI as a single input, for example AOI33 = NOR2 of two
# AND3. The plan is checked against the Liberty functions on every input
# combination before any instance is changed.
proc decomposition_of {name} {
  if {![regexp {^(AOI|OAI)([0-9]+)x[0-9p]+_ASAP7_75t_(SL|L|R)$} $name -> family sizes vt]} { return "" }
  if {[string first 3 $sizes] < 0} { return "" }
  set flavours [concat $vt [lsearch -all -inline -not -exact {L R} $vt]]
  set inner_kind [expr {$family eq "AOI" ? "AND3" : "OR3"}]

  array set group {}
  foreach pin [input_pins $name] {
    regexp {^([A-Z])} $pin -> letter
    lappend group($letter) $pin
  }
  set inner {}
  set outer_groups {}
  foreach letter [lsort [array names group]] {
    set pins [lsort $group($letter)]
    if {[llength $pins] == 3} {
      set inner_master [allowed_master $inner_kind $flavours]
      lassign [output_function $inner_master] inner_output
      set inner_inputs [input_pins $inner_master]
      lappend inner [list $inner_master [lmap from $pins to $inner_inputs {list $to $from}] $inner_output]
      lappend outer_groups [list inner [expr {[llength $inner] - 1}]]
    } else {
      lappend outer_groups [list pins $pins]
    }
  }

  # Remaining groups, the two-input ones first, name the outer cell's kind
  set sized {}
  foreach entry $outer_groups {
    lappend sized [list [expr {[lindex $entry 0] eq "inner" ? 1 : [llength [lindex $entry 1]]}] {*}$entry]
  }
  set sized [lsort -integer -decreasing -index 0 $sized]
  set sizes [lmap entry $sized {lindex $entry 0}]
  set outer_groups [lmap entry $sized {lrange $entry 1 end}]
  if {[lsearch -not -exact $sizes 1] < 0} {
    set outer_kind [expr {$family eq "AOI" ? "NOR" : "NAND"}][llength $sizes]
  } else {
    set outer_kind $family[join $sizes ""]
  }
  set outer_master [allowed_master $outer_kind $flavours]
  set outer_pins {}
  set letters {A B C D}
  foreach entry $outer_groups size $sizes letter [lrange $letters 0 [expr {[llength $sizes] - 1}]] {
    lassign $entry source value
    if {$size == 1} {
      set to [list $letter]
    } else {
      set to [lmap index {1 2} {string cat $letter $index}]
    }
    if {$source eq "inner"} {
      lappend outer_pins [list $to inner $value]
    } else {
      foreach pin $to from $value { lappend outer_pins [list $pin pin $from] }
    }
  }
  if {[lsort [lmap entry $outer_pins {lindex $entry 0}]] ne [input_pins $outer_master]} {
    fail "$name: $outer_master pins [input_pins $outer_master] do not match the plan"
  }
  set plan [dict create inner $inner outer $outer_master outer_pins $outer_pins]

  # Every input combination
  lassign [output_function $name] output function
  lassign [output_function $outer_master] outer_output outer_function
  set inputs [input_pins $name]
  for {set word 0} {$word < (1 << [llength $inputs])} {incr word} {
    set values {}
    foreach pin $inputs bit [lrange {0 1 2 3 4 5 6 7 8 9} 0 [expr {[llength $inputs] - 1}]] {
      lappend values $pin [expr {($word >> $bit) & 1}]
    }
    set inner_values {}
    foreach cell $inner {
      lassign $cell master mapping
      set mapped {}
      foreach pair $mapping { lappend mapped [lindex $pair 0] [dict get $values [lindex $pair 1]] }
      lappend inner_values [evaluate [lindex [output_function $master] 1] $mapped]
    }
    set mapped {}
    foreach entry $outer_pins {
      lassign $entry pin source value
      lappend mapped $pin [expr {$source eq "inner" ? [lindex $inner_values $value] : [dict get $values $value]}]
    }
    if {[evaluate $outer_function $mapped] != [evaluate $function $values]} {
      fail "$name: decomposition into $outer_master differs at inputs $values"
    }
  }
  return $plan
}

# Replacement
set swapped 0
set decomposed 0
set added_cells 0
set new_index 0
array unset plans
array unset swaps
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists is_banned($name)]} continue
  if {![info exists swaps($name)]} {
    set swaps($name) [twin_of $name]
    if {$swaps($name) eq ""} { set plans($name) [decomposition_of $name] }
  }
  if {$swaps($name) ne ""} {
    if {![$inst swapMaster [$db findMaster $swaps($name)]]} {
      fail "[$inst getName]: swap from $name to $swaps($name) refused"
    }
    incr swapped
    continue
  }
  if {$plans($name) eq ""} { fail "[$inst getName]: no allowed replacement for $name" }

  # Nets of the banned cell
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    dict set nets [[$iterm getMTerm] getName] $net
  }
  lassign [output_function $name] output
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  incr decomposed

  set inner_nets {}
  foreach cell [dict get $plans($name) inner] {
    lassign $cell master mapping inner_output
    set net [odb::dbNet_create $block kit_eco_net_$new_index]
    set new [odb::dbInst_create $block [$db findMaster $master] kit_eco_$new_index]
    incr new_index
    foreach pair $mapping {
      [$new findITerm [lindex $pair 0]] connect [dict get $nets [lindex $pair 1]]
    }
    [$new findITerm $inner_output] connect $net
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    lappend inner_nets $net
    incr added_cells
  }
  set outer_master [dict get $plans($name) outer]
  set new [odb::dbInst_create $block [$db findMaster $outer_master] kit_eco_$new_index]
  incr new_index
  foreach entry [dict get $plans($name) outer_pins] {
    lassign $entry pin source value
    [$new findITerm $pin] connect [expr {$source eq "inner" ? [lindex $inner_nets $value] : [dict get $nets $value]}]
  }
  [$new findITerm [lindex [output_function $outer_master] 0]] connect [dict get $nets $output]
  $new setOrient $orient
  $new setLocation {*}$location
  $new setPlacementStatus PLACED
  incr added_cells
}
global_connect
check_supplies
puts "eco: $swapped cells on a same-footprint twin, $decomposed decomposed into $added_cells cells"
foreach name [lsort [array names plans]] {
  if {$plans($name) eq ""} continue
  puts "eco: $name -> [join [lmap cell [dict get $plans($name) inner] {lindex $cell 0}] { + }] -> [dict get $plans($name) outer]"
}
set counts_replaced [cell_counts]
foreach class {aoi_oai_three_input slvt_below_x1 other} {
  if {[dict get $counts_replaced $class]} { fail "[dict get $counts_replaced $class] $class instances left after replacement" }
}
array unset replaced_master
foreach inst [$block getInsts] {
  set replaced_master([$inst getName]) [[$inst getMaster] getName]
}

# Repair on the raised parasitics
# Nets that the replacement changed lost their extracted parasitics and are
# estimated from their incremental global routes, as are the nets that repair
# changes. Buffer removal is left out for the reason given in the timing ECO
# on the routed database (GRT-0013).
set hold_margin 10
run_step "electrical repair" { repair_electrical }
run_step "setup repair" {
  repair_timing -setup -repair_tns 100 -max_utilization 85 -skip_buffer_removal
}
run_step "hold repair" {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -max_utilization 85
}
set restored 0
foreach inst $frozen {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $old_master($name)} {
    $inst swapMaster [$db findMaster $old_master($name)]
    incr restored
  }
}
puts "eco: $restored resized registers set back to their masters"
set timing_repaired [stage_timing repaired]

# Legalization
# Cells that neither replacement nor repair touched are locked, so that only
# new and resized cells move.
set locked {}
set resized 0
set repair_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists replaced_master($name)]} {
    incr repair_added
  } elseif {$replaced_master($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [info exists old_master($name)]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: repair resized $resized cells and added $repair_added"
run_step "detailed placement" { detailed_placement -max_displacement {500 100} }
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
run_step check_placement { check_placement -verbose }
set counts_after [cell_counts]

# Rip-up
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
puts "eco: $rerouted nets to route, $ripped of them ripped up here"

# Only changed nets lose their wires ahead of the global route. Taking off the
# wires of every net within a micron of a changed cell (68,602 nets beside
# 17,761 changed ones on the second pass) left an incremental global route
# that had not ended after an hour and three quarters.

# Global route
run_step "global route" { global_route -end_incremental }

# Every other signal wire comes off as well, so that the detailed route
# starts from the guides of every net. Routing the changed nets among the old
# wires started from 87,505 violations on the fourth pass, stopped twice with
# DRT-1231 on pins of unchanged cells, and rose from 42,608 to 70,852
# violations in its third iteration (runs/eco_3.rst). This comes after the
# global route, which would otherwise route those nets again as well.
set kept_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr kept_wires
}
puts "eco: wires taken off $kept_wires more nets for a full detailed route"
write_db $eco_build/6_eco_global_route.odb

# Summary
proc write_summary {file} {
  global counts_before counts_after swapped decomposed added_cells resized repair_added
  global rerouted ripped kept_wires timing_closed timing_raised timing_repaired
  set out [open $file w]
  foreach {stage counts} [list before $counts_before after $counts_after] {
    foreach class {aoi_oai_three_input slvt_below_x1 other} {
      puts $out "banned_${class}_$stage [dict get $counts $class]"
    }
    puts $out [format "slvt_share_%s %.2f" $stage [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
    puts $out "cells_$stage [dict get $counts cells]"
  }
  puts $out "cells_swapped_to_twin $swapped"
  puts $out "cells_decomposed $decomposed"
  puts $out "cells_added_by_decomposition $added_cells"
  puts $out "cells_resized_by_repair $resized"
  puts $out "cells_added_by_repair $repair_added"
  puts $out "registers_set_back $::restored"
  puts $out "nets_rerouted $rerouted"
  puts $out "nets_ripped_up $ripped"
  puts $out "nets_ripped_up_after_global_route $kept_wires"
  foreach {stage timing} [list closed $timing_closed raised $timing_raised repaired $timing_repaired] {
    dict for {key value} $timing {
      puts $out [format "%s_%s %.1f" $stage $key $value]
    }
  }
  close $out
}
set summary_file $eco_build/eco_summary.txt
write_summary $summary_file

if {[setting RXFE_ECO_STOP ""] eq "global_route"} {
  puts "eco: stopped after the global route, as RXFE_ECO_STOP asks"
  puts [read [open $summary_file]]
  exit 0
}

source eco/eco_route.tcl
