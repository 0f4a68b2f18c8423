name,figure,value
dcc,bench_burst_cycles,4443
dcc,cell_area_um2,509778
dcc,core_area_um2,2.5261e+06
dcc,die_area_um2,2.59571e+06
dcc,excepted_endpoints,6846
dcc,exceptions,9
dcc,hold_slack_ns,0.08405
dcc,max_delays_ns,12.5
dcc,period_ns,12.5
dcc,power_mw,93.0029
dcc,setup_slack_ns,0.231811
dcc,synth_cells,35907
dcc,timed_endpoints,48371
dcc,wire_length_um,2.23978e+06
