# afc_stream partition, functional mode

# clock
create_clock -name core_clk -period 7.233 [get_ports core_clk]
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
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# west samples, straight from the top's ports
set_input_delay {*}$core -max 4.0 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data* smp_valid}]

# east inputs from the top's column
set east_inputs [get_ports {rot_word* tim_valid tim_finger* tim_step* cfg_valid cfg_addr* cfg_data* scan_en test_mode}]
set_input_delay {*}$core -max 3.6 $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs

# Give the partition the larger share of the synchronized reset, because its own reset tree spans the whole strip.
# The reset leaves a register of the top through its test-mode mux and a buffer, so it never arrives sooner
# than 0.25 ns after the clock. With 0 ns, hold repair put a 1.2 ns delay cell at the root of the tree for
# the removal checks, and the clock-gate enables that the reset opens then missed setup by 0.87 ns.
set_input_delay {*}$core -max 2.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.25 [get_ports rst_n]

# east outputs to the top's column
set east_outputs [get_ports {chip_* rep_* pstat_*}]
set_output_delay {*}$core -max 3.6 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# Give the chains 5.0 ns on each side, because a chain runs from one partition's scan_out straight to the next one's scan_in.
set_input_delay {*}$core -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
