name,figure,value
frgw,bench_copy_cycles,66
frgw,bench_rx_to_tx_cycles,68
frgw,cell_area_um2,975679
frgw,core_area_um2,2.567e+06
frgw,die_area_um2,2.63834e+06
frgw,excepted_endpoints,3228
frgw,exceptions,15
frgw,hold_slack_ns,-0.204011
frgw,max_delays_ns,8.333
frgw,period_ns,8.333
frgw,power_mw,17.9115
frgw,setup_slack_ns,-0.515132
frgw,synth_cells,44115
frgw,timed_endpoints,43132
frgw,wire_length_um,3.65547e+06
