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
rxfe-eco,bench_carrier_msps,30.72
rxfe-eco,cell_area_um2,23167.3
rxfe-eco,core_area_um2,45854.6
rxfe-eco,die_area_um2,47774.7
rxfe-eco,excepted_endpoints,7334
rxfe-eco,exceptions,10
rxfe-eco,hold_slack_ns,-0.016626
rxfe-eco,max_delays_ns,5.909
rxfe-eco,period_ns,0.909
rxfe-eco,power_mw,250.995
rxfe-eco,setup_slack_ns,-0.505054
rxfe-eco,synth_cells,147541
rxfe-eco,timed_endpoints,88904
rxfe-eco,wire_length_um,1.05191e+06
