# Detailed route of an ECO, with retries on pins that lost their access
# It returns the number of violations left.

# The router can still stop with DRT-1231 on a pin that pin_touch_risks did
# not flag. The wires of every net on that cell are taken off and the route
# is run again, at most three times.
proc route_with_retry {drc_report log_prefix} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ${log_prefix}_$attempt.log
    # tee runs its command without substituting variables, so it gets a list
    set command [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 \
                   -droute_end_iter 32 -verbose 1]
    if {![catch {tee -file $route_log $command} message]} break
    set channel [open $route_log]
    set blocked [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 3 || ![llength $blocked]} {
      fail "detailed route: $message"
    }
    set freed 0
    foreach {line pin} $blocked {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} { fail "DRT-1231 names $pin, which is not in the block" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr freed
      }
    }
    puts "detailed route: DRT-1231 on [expr {[llength $blocked] / 2}] pins, wires taken off $freed nets, attempt [expr {$attempt + 1}]"
  }

  if {![file exists $drc_report]} {
    fail "detailed route wrote no $drc_report"
  }
  set channel [open $drc_report]
  set violations [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $violations
}

# Pins whose net's wire touches them in a gcell that holds none of their
# preferred access points. It returns {iterm net x y layer} for each touch.
proc pin_touch_risks {block gcell} {
  set risky {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    # Path points and via places
    set touches {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set last [lrange [$decoder getPoint] 0 1]
        lappend touches [list {*}$last [[$decoder getLayer] getName]]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend touches [list {*}$last [$layer getName]]
        }
      }
    }
    odb::delete_dbWireDecoder $decoder

    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend access "[expr {($inst_x + $x) / $gcell}],[expr {($inst_y + $y) / $gcell}]"
      }
      set shapes [$iterm getGeometries]
      foreach touch $touches {
        lassign $touch x y layer
        if {"[expr {$x / $gcell}],[expr {$y / $gcell}]" in $access} continue
        foreach shape $shapes {
          lassign $shape tech_layer rect
          if {[$tech_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] \
                && [$rect yMin] <= $y && $y <= [$rect yMax]} {
            lappend risky [list [$iterm getName] [$net getName] $x $y $layer]
            break
          }
        }
      }
    }
  }
  return [lsort -unique $risky]
}
