include = "signoff/jdec_r13.limits.toml"
design = "designs/jdec_r16.json"
patience = 4

# ctrl_clk is core_clk divided by two at the source, with rising edges aligned
related_clocks = [["core_clk", "ctrl_clk"]]

# The top is the 1.5 revision's layout with the 1.6 lane in its four places: its DEF is the revision's file,
# taken over unchanged once the lane's LEF is seen to hold the same lines (make r16-top). Its own logic is the
# revision's, whose synthesis stays the reference for equivalence.
[files]
synth = "build/r15/metal/jdec/synth/jdec.v"
def = "build/r16/jdec/6_final.def"
gds = "build/r16/jdec/6_final.gds"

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
sdc = ["constraints/jdec_r13.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jdec.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "jdec_lane"
lef = "build/r16/jdec_lane/abstract/jdec_lane.lef"
gds = "build/r16/jdec_lane/6_final.gds"
lib = { slow = "build/r16/jdec_lane/abstract/jdec_lane_slow.lib", typical = "build/r16/jdec_lane/abstract/jdec_lane_typ.lib", fast = "build/r16/jdec_lane/abstract/jdec_lane_fast.lib" }
report = "build/signoff/jdec_lane_r16/report.json"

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

# supply feed
# A parent's TopMetal2 straps continue the top's across the west and east edges, except at the spine's height,
# which holds the signal pins. Each net is fed where those straps meet its ring, every 60 um.
[power]
sources.VDD = [
    # west
    ["TopMetal1", 9.04, 72.68], ["TopMetal1", 9.04, 132.68], ["TopMetal1", 9.04, 192.68], ["TopMetal1", 9.04, 252.68],
    ["TopMetal1", 9.04, 312.68], ["TopMetal1", 9.04, 372.68], ["TopMetal1", 9.04, 432.68], ["TopMetal1", 9.04, 492.68],
    ["TopMetal1", 9.04, 552.68], ["TopMetal1", 9.04, 612.68], ["TopMetal1", 9.04, 672.68], ["TopMetal1", 9.04, 732.68],
    ["TopMetal1", 9.04, 792.68], ["TopMetal1", 9.04, 852.68], ["TopMetal1", 9.04, 1572.68], ["TopMetal1", 9.04, 1632.68],
    ["TopMetal1", 9.04, 1692.68], ["TopMetal1", 9.04, 1752.68], ["TopMetal1", 9.04, 1812.68], ["TopMetal1", 9.04, 1872.68],
    ["TopMetal1", 9.04, 1932.68], ["TopMetal1", 9.04, 1992.68], ["TopMetal1", 9.04, 2052.68], ["TopMetal1", 9.04, 2112.68],
    ["TopMetal1", 9.04, 2172.68], ["TopMetal1", 9.04, 2232.68], ["TopMetal1", 9.04, 2292.68], ["TopMetal1", 9.04, 2352.68],
    # east
    ["TopMetal1", 3203.12, 72.68], ["TopMetal1", 3203.12, 132.68], ["TopMetal1", 3203.12, 192.68], ["TopMetal1", 3203.12, 252.68],
    ["TopMetal1", 3203.12, 312.68], ["TopMetal1", 3203.12, 372.68], ["TopMetal1", 3203.12, 432.68], ["TopMetal1", 3203.12, 492.68],
    ["TopMetal1", 3203.12, 552.68], ["TopMetal1", 3203.12, 612.68], ["TopMetal1", 3203.12, 672.68], ["TopMetal1", 3203.12, 732.68],
    ["TopMetal1", 3203.12, 792.68], ["TopMetal1", 3203.12, 852.68], ["TopMetal1", 3203.12, 1572.68], ["TopMetal1", 3203.12, 1632.68],
    ["TopMetal1", 3203.12, 1692.68], ["TopMetal1", 3203.12, 1752.68], ["TopMetal1", 3203.12, 1812.68], ["TopMetal1", 3203.12, 1872.68],
    ["TopMetal1", 3203.12, 1932.68], ["TopMetal1", 3203.12, 1992.68], ["TopMetal1", 3203.12, 2052.68], ["TopMetal1", 3203.12, 2112.68],
    ["TopMetal1", 3203.12, 2172.68], ["TopMetal1", 3203.12, 2232.68], ["TopMetal1", 3203.12, 2292.68], ["TopMetal1", 3203.12, 2352.68],
]
sources.VSS = [
    # west
    ["TopMetal1", 16.04, 42.68], ["TopMetal1", 16.04, 102.68], ["TopMetal1", 16.04, 162.68], ["TopMetal1", 16.04, 222.68],
    ["TopMetal1", 16.04, 282.68], ["TopMetal1", 16.04, 342.68], ["TopMetal1", 16.04, 402.68], ["TopMetal1", 16.04, 462.68],
    ["TopMetal1", 16.04, 522.68], ["TopMetal1", 16.04, 582.68], ["TopMetal1", 16.04, 642.68], ["TopMetal1", 16.04, 702.68],
    ["TopMetal1", 16.04, 762.68], ["TopMetal1", 16.04, 822.68], ["TopMetal1", 16.04, 1602.68], ["TopMetal1", 16.04, 1662.68],
    ["TopMetal1", 16.04, 1722.68], ["TopMetal1", 16.04, 1782.68], ["TopMetal1", 16.04, 1842.68], ["TopMetal1", 16.04, 1902.68],
    ["TopMetal1", 16.04, 1962.68], ["TopMetal1", 16.04, 2022.68], ["TopMetal1", 16.04, 2082.68], ["TopMetal1", 16.04, 2142.68],
    ["TopMetal1", 16.04, 2202.68], ["TopMetal1", 16.04, 2262.68], ["TopMetal1", 16.04, 2322.68], ["TopMetal1", 16.04, 2382.68],
    # east
    ["TopMetal1", 3196.12, 42.68], ["TopMetal1", 3196.12, 102.68], ["TopMetal1", 3196.12, 162.68], ["TopMetal1", 3196.12, 222.68],
    ["TopMetal1", 3196.12, 282.68], ["TopMetal1", 3196.12, 342.68], ["TopMetal1", 3196.12, 402.68], ["TopMetal1", 3196.12, 462.68],
    ["TopMetal1", 3196.12, 522.68], ["TopMetal1", 3196.12, 582.68], ["TopMetal1", 3196.12, 642.68], ["TopMetal1", 3196.12, 702.68],
    ["TopMetal1", 3196.12, 762.68], ["TopMetal1", 3196.12, 822.68], ["TopMetal1", 3196.12, 1602.68], ["TopMetal1", 3196.12, 1662.68],
    ["TopMetal1", 3196.12, 1722.68], ["TopMetal1", 3196.12, 1782.68], ["TopMetal1", 3196.12, 1842.68], ["TopMetal1", 3196.12, 1902.68],
    ["TopMetal1", 3196.12, 1962.68], ["TopMetal1", 3196.12, 2022.68], ["TopMetal1", 3196.12, 2082.68], ["TopMetal1", 3196.12, 2142.68],
    ["TopMetal1", 3196.12, 2202.68], ["TopMetal1", 3196.12, 2262.68], ["TopMetal1", 3196.12, 2322.68], ["TopMetal1", 3196.12, 2382.68],
]
