# spare-cell base of the 125 MHz top: the 1.3 top's settings with spare clusters, on fitted layer capacitance
source flow/jdec/r13.tcl

# layer capacitance
# The kit's layer RC reads Metal1 at no capacitance and Metal5 at about half of what extraction gives, so the
# 1.3 top's write data into the banks closed only by repair on the routed wires. The fitted figures come from
# this top's own extraction.
set layer_rc_script flow/jdec/r15_layer_rc.tcl

# bank clock lead
# With the fitted wires banks 1 and 3 lost 0.11 ns of lead from the clock tree stage
# to global routing. At a target of 0.9 ns they came out at 0.709 ns, where the bank outputs kept +0.201 ns into
# capture and the write data into the banks +0.713 ns, so the target is 1.0 ns and the window opens at 0.75 ns,
# as in the 1.4 top.
set bank_lead_target 1.0
set memory_lead {0.75 1.3}

# spare clusters
# The same rule as the lane's over the spine, and clusters with a flop of each clock beside both register files,
# where the revision's register lands, and in the scanner, the control bridge and the reassembly. A first
# revision on this base needed three multiplexers and two AOI21 beside the register files, where a cluster held
# one of each, and brought four new input nets to one cluster, which held three diodes. The register files'
# clusters therefore hold three multiplexers and two AOI21, and every cluster of the top has a tie net of five
# inputs with a diode for each five spare inputs.
set spare_reach 170.0
set spare_target 180.0
set spare_tie_loads 5
set spare_diodes 5
set spare_clocks {core_clk ctrl_clk}
set spare_sites {
    {u_core_regs.* {core_clk ctrl_clk} {mux1 mux2 aoi1}}
    {u_axil_regs.* {core_clk ctrl_clk} {mux1 mux2 aoi1}}
    {u_bridge.* core_clk}
    {u_scanner.* core_clk}
    {u_reassembly.* core_clk}
}

# reset pin hold in shift mode
# With the fitted wires the control tree reaches its registers later at the fast corner, and timed flat
# ctrl_rst_n reached the first stage of its synchronizer 0.014 ns short of hold behind six buffers, as in the
# 1.4 top.
set reset_capture_stages 8

# shift mode hold at the AXI4-Lite inputs
# Timed flat at the fast corner, the address and write data inputs reached their registers 0.000 to 0.010 ns
# from hold in shift mode, where the tester budget is zero. Their paths alone are padded by 0.1 ns at the fix
# stage, in place of the 1.4 top's repair of every shift path.
set fix_shift_hold_ports {s_axil_* 0.1}
