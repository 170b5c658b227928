# Extraction of the routed database for the timing ECO

source flow/common.tcl
read_db $build/6_route.odb
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  fail "extraction: $message"
}
write_spef $build/route_eco_in.spef
