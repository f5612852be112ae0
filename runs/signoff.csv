name,figure,value
frgw,bench_copy_cycles,66
frgw,bench_rx_to_tx_cycles,68
frgw,cell_area_um2,991932
frgw,core_area_um2,2.58324e+06
frgw,die_area_um2,2.6548e+06
frgw,excepted_endpoints,3214
frgw,exceptions,15
frgw,hold_slack_ns,0.04031
frgw,max_delays_ns,8.333
frgw,period_ns,8.333
frgw,power_mw,15.282
frgw,setup_slack_ns,0.217241
frgw,synth_cells,44282
frgw,timed_endpoints,43651
frgw,wire_length_um,3.58922e+06
