# Leave 2.2 ns of the core period, which no register path meets
set_clock_uncertainty -setup 5.0 [get_clocks core_clk]
