# spare-cell base of the 125 MHz top: the 1.3 top's settings with spare clusters, on fitted layer capacitance
source flow/jdec/r13.tcl

# layer capacitance
# The kit's layer RC reads Metal1 at no capacitance and Metal5 at about half of what extraction gives, so the
# 1.3 top's write data into the banks closed only by repair on the routed wires. The fitted figures come from
# this top's own extraction.
set layer_rc_script flow/jdec/r15_layer_rc.tcl

# spare clusters
# The same rule as the lane's over the spine, and clusters with a flop of each clock beside both register files,
# where the revision's register lands, and in the scanner and the reassembly.
set spare_reach 180.0
set spare_clocks {core_clk ctrl_clk}
set spare_sites {
    {u_core_regs.* {core_clk ctrl_clk}}
    {u_axil_regs.* {core_clk ctrl_clk}}
    {u_scanner.* core_clk}
    {u_reassembly.* core_clk}
}
