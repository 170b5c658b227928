# rxfe functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Scan is off and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set scan_budget 300
set ring_scan_budget 2500
set reset_bound 909
source constraints/rxfe_interface.sdc
