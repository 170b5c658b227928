name,figure,value
rxfe,bench_carrier_msps,30.72
rxfe,cell_area_um2,23360.1
rxfe,core_area_um2,45854.6
rxfe,die_area_um2,47774.7
rxfe,excepted_endpoints,7678
rxfe,exceptions,10
rxfe,hold_slack_ns,0.005201
rxfe,max_delays_ns,5.909
rxfe,period_ns,0.909
rxfe,power_mw,252.84
rxfe,setup_slack_ns,-0.04361
rxfe,synth_cells,149021
rxfe,timed_endpoints,89496
rxfe,wire_length_um,1.14554e+06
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
