# supply feed points of the base lane, whose grid the revision keeps (make r15-supply): the north row is placed
# R0 and the south row MX, and the sign-off takes the set with the larger static drop
include = ["signoff/jdec_lane_r13.limits.toml", "signoff/jdec_lane_r15.supply_$feed.toml"]
design = "designs/jdec_lane_r16.json"
patience = 2

[vars]
feed = "r0"

[files]
synth = "build/r16/jdec_lane/synth/jdec_lane.v"
def = "build/r16/jdec_lane/6_final.def"
gds = "build/r16/jdec_lane/6_final.gds"

# Release 1.6 changes metal only: every cell of the 1.5 base lane keeps its master and place, the clock tree and
# the pins stay, and only the nets of the rewired spare cells are routed again.
[frozen]
start = "build/r15/jdec_lane/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the 1.6 lane is a metal-only change of the 1.5 base lane: a spare gate takes the mended SHORT rule, and its nets are routed with all other wiring held"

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
