# 125 MHz speed grade
set func_sdc constraints/jdec_r13.func.sdc

# bank clock lead
# The banks' clock leads the capture registers at their outputs, which the 6.4 to 6.7 ns clock-to-output
# needs at 8.0 ns, and their inputs, which come straight from registers, give that much up. At a lead of
# 1.0 ns the write data through the lane head select kept +0.047 ns in sign-off and the outputs +0.34 ns in
# the flow, so the target is 0.9 ns.
set bank_lead_target 0.9
set memory_lead {0.8 1.3}

# reset pin hold in shift mode
# Timed flat, where the port budgets count from a mean arrival that includes the lanes' registers, the
# reset pins reached the control registers' reset through the test bypass 0.005 ns short of removal at the
# fast corner. Three buffers ahead of each bypass input add about 0.1 ns there. Only shift mode uses that
# input, and its setup has more than 20 ns to spare.
set reset_bypass_stages 3

# path classes of the speed grade, in the order matched
set path_classes {
    {"m_axis_tready into the beat buffer" port:m_axis_tready u_reassembly.u_out.* *}
    {"m_axis_tready elsewhere" port:m_axis_tready * *}
    {"bank outputs into capture" u_reassembly.u_bank* u_reassembly.capture* *}
    {"arbitration into the banks" * u_reassembly.u_bank* *}
    {"clock gate enables" * */GATE *}
    {"reset recovery" * */RESET_B *}
    {"AXI4-Lite ports" port:s_axil_* * *}
    {"AXI4-Lite ports" * port:s_axil_* *}
    {"control to core" * * ctrl_clk>core_clk}
    {"core to control" * * core_clk>ctrl_clk}
    {"control domain" * * ctrl_clk>ctrl_clk}
    {"lane edge" u_lane* * *}
    {"lane edge" * u_lane* *}
    {"other ports" port:* * *}
    {"other ports" * port:* *}
}
