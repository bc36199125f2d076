# the supply feed points are generated from the routed layouts (make mono-supply)
# The lanes of the north row (R0) and the south row (MX) are fed at different points. The sign-off takes the set
# with the larger static drop, and -D feed=r0 runs the other.
include = ["signoff/jdec_lane_mono.limits.toml", "signoff/jdec_lane_mono.supply_$feed.toml"]
design = "designs/jdec_lane_mono_r16.json"
patience = 2

[vars]
feed = "mx"

# The 1.6 lane's synthesis is the reference for equivalence.
[files]
synth = "build/r16/mono/jdec_lane/synth/jdec_lane_mono.v"
def = "build/r16/mono/jdec_lane/6_final.def"
gds = "build/r16/mono/jdec_lane/6_final.gds"

# Release 1.6 is a functional ECO on the 1.4 lane: the changed register's new cone is placed in free sites, every
# other cell stays where it was, and the clock tree and pins are kept.
[frozen]
start = "build/mono/jdec_lane/6_final.def"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the mended SHORT rule is taken into the 1.4 lane as a functional ECO: the new cone is placed in free sites with every start cell held, and the old cone's gates that drive nothing are removed"
# removed and moved cells, written by flow/lib/eco_except.py
# 2 gates of the old cones of the changed registers, which drive nothing after the ECO
# 0 cells that legalization moved after repair had sized them or a neighbour
except = [
    "_28344_",
    "_28345_",
]
# end of the written list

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
sdc = ["constraints/jdec_lane_mono.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jdec_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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
