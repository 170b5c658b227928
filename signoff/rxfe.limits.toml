# Newark-RXFE receive front end, ASAP7, flat block
kind = "block"
kit = "asap7"
cells = 50000                   # planned size: about 50,000 cells, as the statement of work gives it

[limits]
ir_drop_pct = 3.0               # per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# Clocks: core 1.1 GHz and ring 200 MHz in functional mode, 100 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "epoch*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "transit*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "dem*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

# Sustained output rate of the slowest carrier stream, from the workload run
[[goal]]
figure = "bench_carrier_msps"
min = 30.72

# Outline frozen at RTL freeze: 52% starting utilization, core 270.864 x 169.290 um
# (1.6 to 1), die 275.184 x 173.610 um with its 2.16 um margin
[[goal]]
figure = "die_area_um2"
min = 47700
max = 47850
