# monochrome derivative: the 1.3 top's settings, under the derivative's own constraints
source flow/jdec/r13.tcl
set func_sdc constraints/jdec_mono.func.sdc

# layer capacitance
# The kit's layer RC reads Metal1 at no capacitance and Metal5 at 0.094 fF/um, where this top's extraction
# gives 0.146 and 0.170. The long nets from the queue heads into the banks run mostly on Metal3 and Metal5, so
# repair on global routes saw about half their capacitance. The fitted figures come from the routed top.
set layer_rc_script flow/jdec/mono_layer_rc.tcl

# bank clock lead window
# The fitted wires put the register tree 0.22 ns later, and the east banks' lead came out at 0.796 ns after the
# clock tree stage and 0.809 ns after routing. At that lead the bank outputs keep +0.44 ns into capture and
# hold into the banks +0.17 ns, so the window opens at 0.75 ns.
set memory_lead {0.75 1.3}

# shift mode hold at the fix stage
# Timed flat at the fast corner, the AXI4-Lite address inputs reached their registers 0.023 ns short of hold in
# shift mode, where the top alone had +0.042 ns and the route stage had seen none of it. Repaired to 0.1 ns on
# the top alone they kept +0.008 ns flat, because the flat reading is 0.064 ns worse, so the margin is 0.15 ns.
set fix_shift_hold_margin 0.15

# reset pin hold in shift mode
# With the fitted wires the control tree reaches its registers about 0.1 ns later at the fast corner, and timed
# flat ctrl_rst_n reached the first stage of its synchronizer 0.006 ns short of hold behind six buffers.
set reset_capture_stages 8
