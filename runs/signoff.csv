name,figure,value
rxfe,bench_carrier_msps,30.72
rxfe,cell_area_um2,21722.4
rxfe,core_area_um2,45854.6
rxfe,die_area_um2,47774.7
rxfe,excepted_endpoints,7288
rxfe,exceptions,10
rxfe,hold_slack_ns,-0.005564
rxfe,max_delays_ns,5.909
rxfe,period_ns,0.909
rxfe,power_mw,246.836
rxfe,setup_slack_ns,-0.135872
rxfe,synth_cells,145931
rxfe,timed_endpoints,86200
rxfe,wire_length_um,1.0557e+06
