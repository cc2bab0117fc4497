name,figure,value
rab_slice,bench_idle_end_ns,4335.23
rab_slice,bench_idle_start_ns,571.226
rab_slice,bench_rx_4k_core_cycles_per_beat,4
rab_slice,bench_rx_core_cycles_per_beat,4
rab_slice,bench_tx_4k_core_cycles_per_beat,4
rab_slice,bench_tx_core_cycles_per_beat,4
rab_slice,cell_area_um2,12484.8
rab_slice,core_area_um2,19541.2
rab_slice,die_area_um2,20162.2
rab_slice,excepted_endpoints,181
rab_slice,exceptions,8
rab_slice,hold_slack_ns,-0.014431
rab_slice,max_delays_ns,5.941
rab_slice,period_ns,0.941
rab_slice,power_mw,11.824
rab_slice,setup_slack_ns,-0.10976
rab_slice,synth_cells,61513
rab_slice,timed_endpoints,99832
rab_slice,wire_length_um,594488
