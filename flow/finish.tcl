# rxfe finishing: fill, final database, netlist, DEF, GDS and parasitics

source flow/common.tcl
read_db $build/$::env(RXFE_FINAL_SOURCE).odb

# Fill
# Plain fillers only, because decaps placed after routing can break spacing
# to the signal wires on M1. Each threshold voltage needs its own, to match
# the implant of its neighbours.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
global_connect
check_supplies

# Nets named after a port they do not carry
# Scan stitching moved scan_out[0] off the constant net that synthesis had
# named after it. Written as Verilog, that name would join the two nets again
# and give the port two drivers, so such a net takes a name of its own.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    puts "finish: net [$net getName] renamed port_free_[$net getId], port [$bterm getName] is on [[$bterm getNet] getName]"
    $net rename port_free_[$net getId]
  }
}

# Database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def

# The netlist leaves out taps and fillers and has no supply pins, as the
# netlist that the logic checks read.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# GDS
# KLayout looks up the LEF files of a .lyt relative to the DEF's folder. Streamed
# from anywhere else the GDS loses its vias with only a warning, so the
# technology file is generated beside the DEF. The fakeram and fakeregfile
# views have no layout and stay empty cells.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
exec python3 $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/6_final.lyt --reference-dir $build --lef-files {*}$lefs >@stdout 2>@stderr

set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {(fakeram|fakeregfile).*}
exec klayout -zz -rd design_name=rxfe -rd in_def=$build/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd out_file=$build/6_final.gds -rd tech_file=$build/6_final.lyt \
  -r $flow_home/util/def2stream.py >@stdout 2>@stderr

# Parasitics
# Extraction drops the router's patches, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
