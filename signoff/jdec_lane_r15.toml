# supply feed points, generated from the routed layouts (make r15-supply): the north row is placed R0 and the
# south row MX, and the sign-off takes the set with the larger static drop
include = ["signoff/jdec_lane_r13.limits.toml", "signoff/jdec_lane_r15.supply_$feed.toml"]
design = "designs/jdec_lane_r13.json"
patience = 2

[vars]
feed = "r0"

[files]
synth = "build/r15/jdec_lane/synth/jdec_lane.v"
def = "build/r15/jdec_lane/6_final.def"
gds = "build/r15/jdec_lane/6_final.gds"

# The base is placed and routed again from the 1.3 lane's netlist with spare clusters, and keeps the 1.3 lane's
# outline, pins and pin order, so that it drops into the top's floorplan in its place.
[frozen]
start = "build/r13/jdec_lane/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the spare-cell base is placed and routed again from the 1.3 netlist and must fit the top's floorplan in place of the 1.3 lane"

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
sdc = ["constraints/jdec_lane_r13.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jdec_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the reorder banks stand only in the top's bench, which tests the lane where it is placed
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# synthesis simplifies the skip flag's next state in states that the intake never reaches; the equivalence
# check of the CI proves the placed lane equal to the RTL from reset
[[retimed]]
registers = ["u_intake.desc_skip*", "u_coef_writer.skip_held"]
reason = "synthesis simplifies the skip flags' next state in unreachable states; the placed lane is proved equal to the RTL from reset by the equivalence check in CI"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place"

# lane edge budgets: every port is registered here and at the top
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.3, 2.5]
output_ns = [0.3, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
