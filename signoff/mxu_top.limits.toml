kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% rail budget

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0                    # 200 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["a_*", "b_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.335]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6.0

[[goal]]
figure = "bench_block_cycles"      # 32x8 output block at K = 256, steady state
max = 128

[[goal]]
figure = "bench_max_stall_pct"     # the stalled run holds the array on about a quarter of the cycles
min = 20

[[goal]]
figure = "stalled_run_identical"   # result CRC of the stalled run equals the workload run's
value = "bench_max_result_crc - bench_min_result_crc"
max = 0

[[goal]]
figure = "die_area_um2"            # the 361.72 um by 350.72 um outline, fixed at RTL freeze
max = 126863
