# Stitch the scan chains by location after global placement
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through buffers and clock gates to its port
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return "through $master_name"
    }
  }
  return "too deep"
}

# Scan flops whose D this net reaches through up to depth gates
proc scan_fanout_flops {net depth} {
  set flops {}
  if {$net eq "NULL"} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
    } elseif {$depth > 0 && [$inst isCore]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend flops {*}[scan_fanout_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# Scan flops and their domains
set flops {}
set leftover {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    lappend flops $inst
  } elseif {[string match DFFHQ* $master_name]} {
    lappend leftover [$inst getName]
  }
}
if {[llength $leftover] > 0} {
  error "scan_stitch: [llength $leftover] flops were not swapped, run scan_swap.tcl first: [lrange $leftover 0 9]"
}

array unset domain_of
set strays {}
foreach flop $flops {
  set root [scan_clock_root [$flop findITerm CLK]]
  if {$root ni {core_clk ring_clk}} {
    lappend strays "[$flop getName] ($root)"
  }
  set domain_of($flop) $root
}
if {[llength $strays] > 0} {
  error "scan_stitch: [llength $strays] flops have no clock from core_clk or ring_clk: [lrange $strays 0 9]"
}

# Synchronizer pairs
# A first stage goes into the chain right before its own second stage, so that in shift
# mode it feeds only that flop and never drives scan_out.
array unset partner
array unset paired
set lone_first_stages {}
foreach flop $flops {
  if {![regexp {(^|\.)stage1(\\?\[|\$|$)} [$flop getName]]} {
    continue
  }
  set next {}
  foreach candidate [scan_fanout_flops [[$flop findITerm QN] getNet] 2] {
    if {$candidate ne $flop && $domain_of($candidate) eq $domain_of($flop)} {
      lappend next $candidate
    }
  }
  if {[llength $next] == 1 && ![info exists paired([lindex $next 0])]} {
    set partner($flop) [lindex $next 0]
    set paired([lindex $next 0]) $flop
  } else {
    lappend lone_first_stages $flop
  }
}

# Units in serpentine order
# A unit is a single flop or a synchronizer pair. Bands run east-west, and their count
# balances the band length against the north-south steps inside a band.
proc scan_serpentine {units core} {
  set width [expr {max(1, [$core dx])}]
  set height [expr {max(1, [$core dy])}]
  set count [llength $units]
  set bands [expr {max(1, round(sqrt($count * double($height) / (3.0 * $width))))}]
  set band_height [expr {double($height) / $bands}]
  set keyed {}
  foreach unit $units {
    set location [[lindex $unit 0] getLocation]
    set x [lindex $location 0]
    set band [expr {min($bands - 1, int(([lindex $location 1] - [$core yMin]) / $band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lappend result [lindex $entry 2]
  }
  return $result
}

set units(core_clk) {}
set units(ring_clk) {}
foreach flop $flops {
  if {[info exists paired($flop)]} {
    continue
  }
  if {[info exists partner($flop)]} {
    lappend units($domain_of($flop)) [list $flop $partner($flop)]
  } else {
    lappend units($domain_of($flop)) [list $flop]
  }
}

# Cut a sequence into chains of balanced length
# A pair that would overfill a chain waits for the next one, and the nearest single flop
# further on is pulled forward to fill the place.
proc scan_cut {sequence chain_count} {
  set total 0
  foreach unit $sequence {
    incr total [llength $unit]
  }
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set count [llength $sequence]
  array set used {}
  set head 0
  set chains {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set target [expr {$base + ($k < $extra)}]
    set chain {}
    set length 0
    while {$length < $target} {
      while {$head < $count && [info exists used($head)]} {
        incr head
      }
      if {$head >= $count} {
        break
      }
      set pick $head
      if {$length + [llength [lindex $sequence $pick]] > $target} {
        for {set pick [expr {$head + 1}]} {$pick < $count} {incr pick} {
          if {![info exists used($pick)] && [llength [lindex $sequence $pick]] == 1} {
            break
          }
        }
        if {$pick >= $count} {
          error "scan_stitch: no single flop left to balance chain $k"
        }
      }
      set used($pick) 1
      lappend chain [lindex $sequence $pick]
      incr length [llength [lindex $sequence $pick]]
    }
    lappend chains $chain
  }
  return $chains
}

# A flop whose clock pin is not behind a clock gate
proc scan_ungated {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 1
  }
  set driver [scan_net_driver $net]
  return [expr {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

proc scan_end_ok {unit first_stages} {
  return [expr {[llength $unit] == 1 && [lindex $unit 0] ni $first_stages && [scan_ungated [lindex $unit 0]]}]
}

# Chain ends
# Synchronizers stay off both ends. The end flops are port registers for
# scan_in and scan_out, and a gated word at the end of a chain was clocked
# 78 ps after the mean register at sign-off, so both ends take ungated flops.
proc scan_clear_ends {chain first_stages} {
  foreach end {last first} {
    set index [expr {$end eq "last" ? [llength $chain] - 1 : 0}]
    set unit [lindex $chain $index]
    if {[scan_end_ok $unit $first_stages]} {
      continue
    }
    set step [expr {$end eq "last" ? -1 : 1}]
    for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $chain]} {incr i $step} {
      set other [lindex $chain $i]
      if {[scan_end_ok $other $first_stages]} {
        set chain [lreplace $chain $i $i $unit]
        set chain [lreplace $chain $index $index $other]
        break
      }
    }
  }
  foreach index [list 0 [expr {[llength $chain] - 1}]] {
    if {![scan_end_ok [lindex $chain $index] $first_stages]} {
      error "scan_stitch: no ungated flop for an end of a chain of [llength $chain] units"
    }
  }
  return $chain
}

set core_chain_count 15
set ring_chain_index 15
if {[llength $units(ring_clk)] == 0} {
  error "scan_stitch: no scan flops on ring_clk"
}
set chains {}
foreach chain [scan_cut [scan_serpentine $units(core_clk) $core] $core_chain_count] {
  lappend chains [list core_clk [scan_clear_ends $chain $lone_first_stages]]
}
foreach chain [scan_cut [scan_serpentine $units(ring_clk) $core] 1] {
  lappend chains [list ring_clk [scan_clear_ends $chain $lone_first_stages]]
}

# Connect SI, scan_in and scan_out
# scan_out is tied low by synthesis. The tie and its port buffer are removed once the port
# is taken off them, because nothing else reads them.
proc scan_remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [scan_net_driver $net]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && [$iterm isInputSignal]} {
        return
      }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $master_name]} {
      return
    }
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[$flop getId]"]
    $iterm connect $net
  }
  return $net
}

set lines [list "# generated by flow/scan_stitch.tcl: chain, clock, flops from scan_in to scan_out"]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set flop_order [concat {*}$chain]

  set previous_net [scan_port_net $block "scan_in\[$index\]"]
  foreach flop $flop_order {
    scan_connect [$flop findITerm SI] $previous_net
    set previous_net [scan_output_net $block $flop]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: no port scan_out\[$index\]"
  }
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    scan_remove_dead_driver $tie_net
  }
  $port connect $previous_net

  set names {}
  foreach flop $flop_order {
    lappend names [string map {\\ {}} [$flop getName]]
  }
  lappend lines "$index $clock [join $names { }]"
  puts "scan_stitch: chain $index on $clock, [llength $flop_order] flops"
  incr index
}

set chains_file $build/scan_chains.txt
if {[info exists ::scan_chains_file]} {
  set chains_file $::scan_chains_file
}
file mkdir [file dirname $chains_file]
set channel [open $chains_file w]
puts $channel [join $lines \n]
close $channel
puts "scan_stitch: [llength $flops] flops in [llength $chains] chains, order in $chains_file"
