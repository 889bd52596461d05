name,figure,value
qdec_tile,bench_decode_cycles,156
qdec_tile,bench_decode_end_ns,14153
qdec_tile,bench_decode_start_ns,14083
qdec_tile,bench_intake_stall_cycles,0
qdec_tile,bench_peak_busy_cycles,1049
qdec_tile,bench_peak_end_ns,14240
qdec_tile,bench_peak_start_ns,14083
qdec_tile,bench_workload_end_ns,24081
qdec_tile,bench_workload_start_ns,9220
qdec_tile,cell_area_um2,3922.25
qdec_tile,core_area_um2,5715.36
qdec_tile,die_area_um2,5715.36
qdec_tile,excepted_endpoints,0
qdec_tile,exceptions,2
qdec_tile,hold_slack_ns,0.011388
qdec_tile,period_ns,0.833333
qdec_tile,power_mw,3.83845
qdec_tile,setup_slack_ns,0.081507
qdec_tile,synth_cells,24935
qdec_tile,timed_endpoints,18958
qdec_tile,wire_length_um,148552
qdec_top,bench_decode_cycles,156
qdec_top,bench_decode_end_ns,14153
qdec_top,bench_decode_start_ns,14083
qdec_top,bench_intake_stall_cycles,0
qdec_top,bench_peak_busy_cycles,1049
qdec_top,bench_peak_end_ns,14240
qdec_top,bench_peak_start_ns,14083
qdec_top,bench_workload_end_ns,24081
qdec_top,bench_workload_start_ns,9220
qdec_top,cell_area_um2,2877.86
qdec_top,core_area_um2,7127.08
qdec_top,die_area_um2,58478.6
qdec_top,excepted_endpoints,498
qdec_top,exceptions,16
qdec_top,hold_slack_ns,0.004587
qdec_top,max_delays_ns,0.833333
qdec_top,period_ns,0.833333
qdec_top,power_mw,36.0516
qdec_top,setup_slack_ns,0.01464
qdec_top,synth_cells,12451
qdec_top,timed_endpoints,22147
qdec_top,wire_length_um,154643
qdec_top_eco,bench_decode_cycles,156
qdec_top_eco,bench_decode_end_ns,14153
qdec_top_eco,bench_decode_start_ns,14083
qdec_top_eco,bench_intake_stall_cycles,0
qdec_top_eco,bench_peak_busy_cycles,1049
qdec_top_eco,bench_peak_end_ns,14240
qdec_top_eco,bench_peak_start_ns,14083
qdec_top_eco,bench_workload_end_ns,24081
qdec_top_eco,bench_workload_start_ns,9220
qdec_top_eco,cell_area_um2,2793.89
qdec_top_eco,core_area_um2,7127.08
qdec_top_eco,die_area_um2,58478.6
qdec_top_eco,excepted_endpoints,496
qdec_top_eco,exceptions,16
qdec_top_eco,hold_slack_ns,0.005625
qdec_top_eco,max_delays_ns,0.833333
qdec_top_eco,period_ns,0.833333
qdec_top_eco,power_mw,35.9692
qdec_top_eco,setup_slack_ns,0.045679
qdec_top_eco,synth_cells,12377
qdec_top_eco,timed_endpoints,22086
qdec_top_eco,wire_length_um,158590
