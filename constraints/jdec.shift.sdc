source /opt/signoff/sdc.tcl

# scan shift clocks, both pins from the tester
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ctrl_clk -period 50.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ctrl_clk}]
set_clock_transition 0.15 [get_clocks {core_clk ctrl_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode
# scan_en high selects the scan path of every flop and opens the clock gates' test pins.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers, so the reset pins reach the flops directly and are timed
# as tester inputs.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# tester budgets
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 20.0 $data_inputs
set_input_delay {*}$core_outside -min 0.0 $data_inputs
set_output_delay {*}$core_outside -max 20.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0 [all_outputs]
