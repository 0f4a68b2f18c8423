name,figure,value
dcc,bench_burst_cycles,4443
dcc,cell_area_um2,512603
dcc,core_area_um2,2.5261e+06
dcc,die_area_um2,2.59571e+06
dcc,excepted_endpoints,6854
dcc,exceptions,9
dcc,hold_slack_ns,0.104926
dcc,max_delays_ns,12.5
dcc,period_ns,12.5
dcc,power_mw,93.2548
dcc,setup_slack_ns,0.124921
dcc,synth_cells,36052
dcc,timed_endpoints,48385
dcc,wire_length_um,2.21616e+06
dcc_revb,bench_burst_cycles,4443
dcc_revb,cell_area_um2,512603
dcc_revb,core_area_um2,2.5261e+06
dcc_revb,die_area_um2,2.59571e+06
dcc_revb,excepted_endpoints,6854
dcc_revb,exceptions,9
dcc_revb,hold_slack_ns,0.104926
dcc_revb,max_delays_ns,12.5
dcc_revb,period_ns,12.5
dcc_revb,power_mw,93.0419
dcc_revb,setup_slack_ns,0.124921
dcc_revb,synth_cells,35909
dcc_revb,timed_endpoints,48387
dcc_revb,wire_length_um,2.21637e+06
dcc_revc,bench_burst_cycles,4443
dcc_revc,cell_area_um2,512938
dcc_revc,core_area_um2,2.5261e+06
dcc_revc,die_area_um2,2.59571e+06
dcc_revc,excepted_endpoints,6786
dcc_revc,exceptions,9
dcc_revc,hold_slack_ns,0.045253
dcc_revc,max_delays_ns,12.5
dcc_revc,period_ns,12.5
dcc_revc,power_mw,93.4883
dcc_revc,setup_slack_ns,0.265366
dcc_revc,synth_cells,35909
dcc_revc,timed_endpoints,48217
dcc_revc,wire_length_um,2.35145e+06
dcc_revd,bench_burst_cycles,4973
dcc_revd,cell_area_um2,511394
dcc_revd,core_area_um2,2.5261e+06
dcc_revd,die_area_um2,2.59571e+06
dcc_revd,excepted_endpoints,6766
dcc_revd,exceptions,9
dcc_revd,hold_slack_ns,0.066841
dcc_revd,max_delays_ns,12.5
dcc_revd,period_ns,12.5
dcc_revd,power_mw,93.7653
dcc_revd,setup_slack_ns,0.212669
dcc_revd,synth_cells,36414
dcc_revd,timed_endpoints,47328
dcc_revd,wire_length_um,2.20518e+06
dcc_reve,bench_burst_cycles,4973
dcc_reve,cell_area_um2,528899
dcc_reve,core_area_um2,2.56779e+06
dcc_reve,die_area_um2,2.63797e+06
dcc_reve,excepted_endpoints,6778
dcc_reve,exceptions,9
dcc_reve,hold_slack_ns,0.065092
dcc_reve,max_delays_ns,10
dcc_reve,period_ns,10
dcc_reve,power_mw,106.117
dcc_reve,setup_slack_ns,0.350004
dcc_reve,synth_cells,38691
dcc_reve,timed_endpoints,48078
dcc_reve,wire_length_um,2.31544e+06
dcc_revf,bench_burst_cycles,4973
dcc_revf,cell_area_um2,534585
dcc_revf,core_area_um2,2.56779e+06
dcc_revf,die_area_um2,2.63797e+06
dcc_revf,excepted_endpoints,7230
dcc_revf,exceptions,10
dcc_revf,hold_slack_ns,0.110438
dcc_revf,max_delays_ns,10
dcc_revf,period_ns,10
dcc_revf,power_mw,82.7349
dcc_revf,setup_slack_ns,0.615006
dcc_revf,synth_cells,39064
dcc_revf,timed_endpoints,48792
dcc_revf,wire_length_um,2.34684e+06
