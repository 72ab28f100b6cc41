# afc_stream_eco: the partition after the kit update, held to the frozen partition's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                    # twice the estimate of 17,000

[limits]
ir_drop_pct = 2.0                # the partition's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.233                # 138.24 MHz
uncertainty_ns = [0.05, 0.2]

# core clock, scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 50.0                 # 20 MHz
uncertainty_ns = [0.05, 0.2]

# outline at RTL freeze: 3,133.44 by 495.18 um, the core that holds 52% utilization with margins
[[goal]]
figure = "die_area_um2"
min = 1536000.0
max = 1551700.0
