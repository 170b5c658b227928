name,figure,value
rxfe,bench_carrier_msps,30.72
rxfe,cell_area_um2,22955.8
rxfe,core_area_um2,45854.6
rxfe,die_area_um2,47774.7
rxfe,excepted_endpoints,7334
rxfe,exceptions,10
rxfe,hold_slack_ns,-0.041812
rxfe,max_delays_ns,5.909
rxfe,period_ns,0.909
rxfe,power_mw,250.735
rxfe,setup_slack_ns,-0.384222
rxfe,synth_cells,147541
rxfe,timed_endpoints,88904
rxfe,wire_length_um,1.05314e+06
