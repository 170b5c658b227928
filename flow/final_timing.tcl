# rxfe final timing in the mode named by RXFE_MODE, at the slow and fast corners

source flow/common.tcl
read_db $build/6_final.odb
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set mode $::env(RXFE_MODE)
set ::clock_tree_built 1
if {[catch {read_sdc constraints/rxfe_$mode.sdc} message]} {
  fail "constraints: $message"
}

report_stage_timing final_$mode
set prefix $build/final_$mode
sta::redirect_file_begin ${prefix}_setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded
report_tns -max
report_wns -max
sta::redirect_file_end
sta::redirect_file_begin ${prefix}_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded
report_tns -min
report_wns -min
sta::redirect_file_end
sta::redirect_file_begin ${prefix}_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
