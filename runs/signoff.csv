name,figure,value
frgw,bench_copy_cycles,66
frgw,bench_rx_to_tx_cycles,68
frgw,cell_area_um2,998441
frgw,core_area_um2,2.58324e+06
frgw,die_area_um2,2.6548e+06
frgw,excepted_endpoints,3212
frgw,exceptions,15
frgw,hold_slack_ns,0.050619
frgw,max_delays_ns,8.333
frgw,period_ns,8.333
frgw,power_mw,19.644
frgw,setup_slack_ns,0.160213
frgw,synth_cells,44282
frgw,timed_endpoints,43650
frgw,wire_length_um,3.58463e+06
