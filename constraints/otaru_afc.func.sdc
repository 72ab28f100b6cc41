# Otaru-AFC top, functional mode

# clocks
create_clock -name core_clk -period 7.233 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan and test off, so that only functional paths are timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Load every data input with the chip's route to it, in setup only
# The chip drives each data input through up to 1 mm of route, whose far end sees chip_input_edge from the
# sg13g2_buf_4 at the slow corner. A lumped chip_route_load gives the buffer that edge at the pins. Hold
# keeps the sharp edge of a pin with no route, its worse case. The hand-off gives every data input
# chip_input_edge as its limit in the timing views, and takes chip_route_load back out of their input
# capacitance, which write_timing_model counts in.
set chip_input_edge 0.375
set chip_route_load 0.230
set_load -max $chip_route_load [all_inputs -no_clocks]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# west sample inputs
set samples [get_ports {smp0_* smp1_* smp2_* smp3_*}]
set_input_delay {*}$core -max 3.3 $samples
set_input_delay {*}$core -min 0.0 $samples

# east chip outputs
set chips [get_ports {chip0_* chip1_* chip2_* chip3_*}]
set_output_delay {*}$core -max 3.6 $chips
set_output_delay {*}$core -min 0.0 $chips

# north crystal word and status
set north [get_ports {tcxo_word* tcxo_load stat_window stat_hold stat_alarm}]
set_output_delay {*}$core -max 2.9 $north
set_output_delay {*}$core -min 0.0 $north

# south register ring
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_frame}]

# scan ports of the core chains
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.3 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 3.6 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# Time chain 8 on ring_clk with the ring budgets, because it holds only ring_clk flip-flops.
set_input_delay {*}$ring -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# Bound the reset pins instead of timing them to a clock, because they are asserted asynchronously and released through two-stage synchronizers.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers take the release whenever it comes, so the reset pins have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Bound the ring-core crossings, because the clocks are asynchronous and every crossing goes through a handshake with afc_sync synchronizers.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound covers the acknowledge and the status snapshot from the core to the ring.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The asynchronous clocks have no fixed phase, so hold between them means nothing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same holds from the core to the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
