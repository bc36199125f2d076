source /opt/signoff/sdc.tcl

# clocks
# ctrl_clk comes from the same source as core_clk at half the rate with rising edges aligned, so the two are
# timed together and the bridge's crossings get one core period.
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name ctrl_clk -period 16.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk ctrl_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ctrl_clk}]
set_clock_transition 0.15 [get_clocks {core_clk ctrl_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: scan and reset bypass held off
# scan_en low keeps the scan muxes and the clock gates' test pins out of the functional paths.
set_case_analysis 0 [get_ports scan_en]
# test_mode low routes both resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# scan data stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.9 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core_outside -max 3.9 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# coefficient stream
set_input_delay {*}$core_outside -max 3.1 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 3.1 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]

# register slave and interrupt
set ctrl_outside [at_mean_arrival ctrl_clk]
set_input_delay {*}$ctrl_outside -max 8.7 [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$ctrl_outside -min 0.0 [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_output_delay {*}$ctrl_outside -max 8.7 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_output_delay {*}$ctrl_outside -min 0.0 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]

# scan ports in functional mode
set_input_delay {*}$core_outside -max 3.9 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core_outside -max 3.9 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# asynchronous resets
# Both reset pins are asynchronous and reach only their synchronizers, so they carry a bound of one core
# period and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
