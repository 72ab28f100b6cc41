# afc_stream partition, scan shift

# clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan enable and test mode on, so that the chains shift and the banks stay disabled.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# budgets count from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Give every port 30 ns, so that a chain from one partition to the next keeps 10 ns for the top's wiring.
set_input_delay {*}$core -max 30.0 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 30.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
