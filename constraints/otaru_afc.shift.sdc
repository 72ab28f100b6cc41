# Otaru-AFC top, scan shift

# clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan enable and test mode on, so that the chains shift and the reset pins reach the flip-flops directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Load every data input with the chip's route to it, in setup only, as in functional mode
set_load -max 0.230 [all_inputs -no_clocks]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core ports
set core_inputs [get_ports {smp0_* smp1_* smp2_* smp3_* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {chip0_* chip1_* chip2_* chip3_* tcxo_word* tcxo_load stat_window stat_hold stat_alarm scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ring ports and chain 8
set ring_inputs [get_ports {ring_in_data* ring_in_frame scan_in[8]}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame scan_out[8]}]
set_input_delay {*}$ring -max 20.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 20.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Bound the reset pins instead of timing them to a clock, because test mode takes them straight to the flip-flops' asynchronous resets.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The tester holds the reset pins steady through shift, so they have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bound the functional ring-core crossings, which stay in the netlist while the chains shift and never mix the clocks.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound covers the acknowledge and the status snapshot from the core to the ring.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The asynchronous clocks have no fixed phase, so hold between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same holds from the core to the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
