name,figure,value
qdec_tile,bench_decode_cycles,156
qdec_tile,bench_intake_stall_cycles,0
qdec_tile,bench_workload_end_ns,24081
qdec_tile,bench_workload_start_ns,10056
qdec_tile,cell_area_um2,3911.92
qdec_tile,core_area_um2,6046.62
qdec_tile,die_area_um2,6046.62
qdec_tile,excepted_endpoints,0
qdec_tile,exceptions,2
qdec_tile,hold_slack_ns,0.011571
qdec_tile,period_ns,0.833333
qdec_tile,power_mw,0.417297
qdec_tile,setup_slack_ns,0.093481
qdec_tile,synth_cells,24935
qdec_tile,timed_endpoints,18958
qdec_tile,wire_length_um,148681
qdec_top,bench_decode_cycles,156
qdec_top,bench_intake_stall_cycles,0
qdec_top,bench_workload_end_ns,24081
qdec_top,bench_workload_start_ns,10056
qdec_top,cell_area_um2,3441.93
qdec_top,core_area_um2,7309.04
qdec_top,die_area_um2,61470.9
qdec_top,excepted_endpoints,430
qdec_top,exceptions,16
qdec_top,hold_slack_ns,0.015486
qdec_top,max_delays_ns,0.833333
qdec_top,period_ns,0.833333
qdec_top,power_mw,9.42192
qdec_top,setup_slack_ns,0.0382
qdec_top,synth_cells,11989
qdec_top,timed_endpoints,19803
qdec_top,wire_length_um,158639
