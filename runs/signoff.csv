name,figure,value
mxu_tile,bench_block_cycles,128
mxu_tile,bench_cycles,1066
mxu_tile,bench_gap_a_drain_cycles,41
mxu_tile,bench_gap_b_drain_cycles,41
mxu_tile,bench_result_crc,1.21012e+08
mxu_tile,bench_small_k16_block_cycles,32
mxu_tile,bench_small_k24_block_cycles,32
mxu_tile,bench_small_k8_block_cycles,32
mxu_tile,bench_stall_pct,28
mxu_tile,cell_area_um2,3193.98
mxu_tile,core_area_um2,5561.28
mxu_tile,die_area_um2,5888.1
mxu_tile,excepted_endpoints,942
mxu_tile,exceptions,5
mxu_tile,hold_slack_ns,0.01083
mxu_tile,max_delays_ns,1.38522
mxu_tile,period_ns,0.769
mxu_tile,power_mw,13.3227
mxu_tile,setup_slack_ns,0.00851
mxu_tile,synth_cells,19553
mxu_tile,timed_endpoints,17244
mxu_tile,wire_length_um,125469
mxu_top,bench_block_cycles,128
mxu_top,bench_cycles,1066
mxu_top,bench_gap_a_drain_cycles,41
mxu_top,bench_gap_b_drain_cycles,41
mxu_top,bench_result_crc,1.21012e+08
mxu_top,bench_small_k16_block_cycles,32
mxu_top,bench_small_k24_block_cycles,32
mxu_top,bench_small_k8_block_cycles,32
mxu_top,bench_stall_pct,28
mxu_top,cell_area_um2,3926.82
mxu_top,core_area_um2,120247
mxu_top,die_area_um2,121835
mxu_top,excepted_endpoints,1216
mxu_top,exceptions,14
mxu_top,hold_slack_ns,0.010472
mxu_top,max_delays_ns,0.969
mxu_top,period_ns,0.769
mxu_top,power_mw,228.425
mxu_top,setup_slack_ns,0.042743
mxu_top,stalled_run_identical,0
mxu_top,synth_cells,12200
mxu_top,timed_endpoints,34784
mxu_top,wire_length_um,259063
