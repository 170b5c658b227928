# rxfe constraints for the implementation flow (ps, fF)

create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

# Scan enable stays free so that placement repairs the shift paths as well.
# Test mode is held low because its reset bypass would put every register's
# reset under the port's asynchronous bound.
set_case_analysis 0 [get_ports test_mode]

set scan_budget 300
set ring_scan_budget 2500
set reset_bound 909
source constraints/rxfe_interface.sdc

set_input_delay {*}$core_edge -max 300 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# scan_en only changes between shift and capture, with the shift clock at 10 ns, and the
# shift SDC times it there as data into every scan flop. Ten core cycles keep its
# 18,500-load tree from hiding the functional paths in repair, while hold stays at the
# capture edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
# The core-to-ring crossing bound would otherwise hold scan_en to one core period at the ring chain
set_max_delay 9090 -from [get_ports scan_en] -to [get_clocks ring_clk]
