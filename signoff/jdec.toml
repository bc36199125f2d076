include = "signoff/jdec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jdec/synth/jdec.v"
def = "build/jdec/6_final.def"
gds = "build/jdec/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jdec.func.sdc"]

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
lef = "build/jdec_lane/abstract/jdec_lane.lef"
gds = "build/jdec_lane/6_final.gds"
lib = { slow = "build/jdec_lane/abstract/jdec_lane_slow.lib", typical = "build/jdec_lane/abstract/jdec_lane_typ.lib", fast = "build/jdec_lane/abstract/jdec_lane_fast.lib" }
report = "build/signoff/jdec_lane/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and reach only their synchronizers"
