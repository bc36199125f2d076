# the supply feed points are generated from the routed layouts (make mono-supply)
include = ["signoff/jdec_mono.limits.toml", "signoff/jdec_mono.supply.toml"]
design = "designs/jdec_mono_r16.json"
patience = 4

# ctrl_clk is core_clk divided by two at the source, with rising edges aligned
related_clocks = [["core_clk", "ctrl_clk"]]

# The top is the 1.4 top's layout with the 1.6 lane in its four places: its DEF is the 1.4 top's file, taken
# over unchanged once the lane's LEF is seen to hold the same lines (make r16-mono-top). Its own logic is that
# of 1.4, whose synthesis stays the reference for equivalence.
[files]
synth = "build/mono/jdec/synth/jdec_mono.v"
def = "build/r16/mono/jdec/6_final.def"
gds = "build/r16/mono/jdec/6_final.gds"

# the updated kit: banned cells marked do-not-use, and 10% more capacitance on Metal1 to Metal5
# Each corner has its own rules, with the same spread about the updated nominal as the frozen sign-off.
[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit_update/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit_update/rcx_patterns_max.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit_update/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit_update/rcx_patterns_nom.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit_update/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit_update/rcx_patterns_min.rules"

[[mode]]
name = "func"
sdc = ["constraints/jdec_mono.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jdec.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "jdec_lane_mono"
lef = "build/r16/mono/jdec_lane/abstract/jdec_lane_mono.lef"
gds = "build/r16/mono/jdec_lane/6_final.gds"
lib = { slow = "build/r16/mono/jdec_lane/abstract/jdec_lane_mono_slow.lib", typical = "build/r16/mono/jdec_lane/abstract/jdec_lane_mono_typ.lib", fast = "build/r16/mono/jdec_lane/abstract/jdec_lane_mono_fast.lib" }
report = "build/signoff/jdec_lane_mono_r16/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place; each chain runs on into the lanes' scan inputs, which only scan muxes read, and those are deselected in functional mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their synchronizers"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the only responses are OKAY and SLVERR, which differ in bit 1"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored"

# scan ports in functional mode: scan_in is not read and scan_out follows a functional register
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20
