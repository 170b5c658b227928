# rxfe flow constraints added once the clock tree exists (ps)

# Scan enable into the ring domain
# The crossing bound of one core period would otherwise hold scan_en to the
# ring registers, and after the tree its input delay also carries the core
# clock's mean latency, which the bound ignores at the capture end. scan_en
# changes only between shift and capture, so it gets the same ten core cycles
# here as it has into the core registers. The shift SDC times these paths at
# the 10 ns shift clock.
set_max_delay 9090 -from [get_ports scan_en] -to [get_clocks ring_clk]
