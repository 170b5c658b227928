# Swap every plain flop for its scan twin
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net on port scan_en"
}

# A DFFHQx4 has Q where its twin has QN, so it can't be swapped in place.
set unswappable {}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFHQx|DFFLQ)} $master_name]} {
    lappend unswappable "[$inst getName] ($master_name)"
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    lappend unswappable "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $unswappable] > 0} {
  error "scan_swap: [llength $unswappable] flops have no scan twin: [join [lrange $unswappable 0 19] {, }]"
}
puts "scan_swap: $swapped flops swapped to SDFH, SE on scan_en"
