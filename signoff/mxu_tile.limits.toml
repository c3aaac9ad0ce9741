kind = "block"
kit = "asap7"
cells = 54000                      # twice the tile estimate of 27,000

[limits]
ir_drop_pct = 1.0                  # the tile's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                  # 1.2 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"            # the 78.515 um square outline at 58% utilization, fixed at RTL freeze
max = 6165
