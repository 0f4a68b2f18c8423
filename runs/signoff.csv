name,figure,value
dcc,bench_burst_cycles,4443
dcc,cell_area_um2,510636
dcc,core_area_um2,2.5261e+06
dcc,die_area_um2,2.59571e+06
dcc,excepted_endpoints,6846
dcc,exceptions,9
dcc,hold_slack_ns,0.074727
dcc,max_delays_ns,12.5
dcc,period_ns,12.5
dcc,power_mw,95.0943
dcc,setup_slack_ns,0.24288
dcc,synth_cells,35907
dcc,timed_endpoints,48371
dcc,wire_length_um,2.22428e+06
