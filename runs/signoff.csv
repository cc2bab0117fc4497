name,figure,value
rab_slice,bench_idle_end_ns,4335.23
rab_slice,bench_idle_start_ns,571.226
rab_slice,bench_rx_4k_core_cycles_per_beat,4
rab_slice,bench_rx_core_cycles_per_beat,4
rab_slice,bench_tx_4k_core_cycles_per_beat,4
rab_slice,bench_tx_core_cycles_per_beat,4
rab_slice,cell_area_um2,13251
rab_slice,core_area_um2,19726.6
rab_slice,die_area_um2,20350.5
rab_slice,excepted_endpoints,39901
rab_slice,exceptions,14
rab_slice,hold_slack_ns,-0.042297
rab_slice,max_delays_ns,15.941
rab_slice,period_ns,0.941
rab_slice,power_mw,12.7913
rab_slice,setup_slack_ns,-0.167211
rab_slice,synth_cells,62577
rab_slice,timed_endpoints,100342
rab_slice,wire_length_um,711957
