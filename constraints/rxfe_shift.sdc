# rxfe scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

set scan_budget 3000
set ring_scan_budget 3000
set reset_bound 5000
source constraints/rxfe_interface.sdc

# Scan enable
# scan_en is timed here as data into every scan flop, with the scan ports' budget
# against each shift clock. The tester drives it beside both clocks, so its paths
# get the shift period in place of the crossing bounds between the two clocks.
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -add_delay -max $ring_scan_budget [get_ports scan_en]
set_input_delay {*}$ring_edge -add_delay -min 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
