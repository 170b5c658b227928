# Detailed route of an ECO, with retries on pins that lost their access
# It returns the number of violations left.

# The router can stop with DRT-1231 on a pin whose net was not touched but
# whose neighbour's wires now block it. The wires of every net on that cell
# are taken off and the route is run again, at most three times.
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
