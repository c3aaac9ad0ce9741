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
mxu_tile,cell_area_um2,3340.21
mxu_tile,core_area_um2,5809.63
mxu_tile,die_area_um2,6164.61
mxu_tile,excepted_endpoints,942
mxu_tile,exceptions,4
mxu_tile,hold_slack_ns,0.006046
mxu_tile,max_delays_ns,1.43898
mxu_tile,period_ns,0.833
mxu_tile,power_mw,13.9889
mxu_tile,setup_slack_ns,0.008742
mxu_tile,synth_cells,18865
mxu_tile,timed_endpoints,17180
mxu_tile,wire_length_um,120984
