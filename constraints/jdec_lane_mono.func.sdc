source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_transition 0.15 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: scan shift held off
# scan_en drives the scan muxes and the clock gates' test pins, which carry no function.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads at the lane edge
set lane_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# lane edge budgets
# Every lane port is registered here and at the top, and the top's registers sit at the lane pins. Each side
# keeps 2.5 ns for its own flop, buffer and channel wire at 8.0 ns, since none of these speeds up with the
# clock, and the lane's own part of an edge path falls from 6.2 to 5.5 ns.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.5 $lane_inputs
set_input_delay {*}$outside -min 0.3 $lane_inputs
set_output_delay {*}$outside -max 2.5 [all_outputs]
set_output_delay {*}$outside -min 0.3 [all_outputs]
