# otaru_afc_eco: the top after the kit update, held to the frozen top's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                    # twice the estimate of 13,000

[limits]
ir_drop_pct = 1.0                # the top's share of 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.0               # ring-core crossings and asynchronous resets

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

# ring clock, asynchronous to the core clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 50.0                 # 20 MHz
uncertainty_ns = [0.05, 0.2]

# west sample inputs
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# east chip outputs
[[timing.port]]
name = ["chip*"]
modes = ["func"]
output_ns = [0.0, 3.6]

# north TCXO word and status
[[timing.port]]
name = ["tcxo_*", "stat_*"]
modes = ["func"]
output_ns = [0.0, 2.9]

# south register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 20.0]

# scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.6]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# clock drivers
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sg13g2_buf_8"

# drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained throughput: prompt chips per stream per chip period, at FINGERS = 8
[[goal]]
figure = "bench_prompt_chips_per_chip"
min = 8.0

# outline at RTL freeze: 3,332.64 by 2,082.78 um (1.60:1), four partitions with channels of 20.16 um and the east column
[[goal]]
figure = "die_area_um2"
min = 6871000.0
max = 6941300.0
