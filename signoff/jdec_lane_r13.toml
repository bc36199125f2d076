include = "signoff/jdec_lane_r13.limits.toml"
design = "designs/jdec_lane_r13.json"
patience = 2

# the databases timed: the 1.3 build, or with -D build=r12 the routed 1.2 lane under the 1.3 limits
[vars]
build = "r13"

[files]
synth = "build/$build/jdec_lane/synth/jdec_lane.v"
def = "build/$build/jdec_lane/6_final.def"
gds = "build/$build/jdec_lane/6_final.gds"

# Release 1.3 is built again from synthesis and keeps the 1.2 lane's outline, pins and pin order, so that it
# drops into the top's floorplan in its place.
[frozen]
start = "build/r12/jdec_lane/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 125 MHz speed grade is built again from synthesis and must fit the top's floorplan in place of the 1.2 lane"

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

# supply feed
# The top's TopMetal2 straps reach these straps only where they cross, and each crossing is a feed point.
# In the top they run every 60 um from y = 42.68 um (VSS) and 72.68 um (VDD). North-row lanes are placed R0
# at y = 1546.02 um and are crossed from y = 26.66 um (VDD) and 56.66 um (VSS) up to the straps' ends.
# South-row lanes are placed MX at y = 22.68 um and are crossed from y = 13.28 um (VDD, on the straps' ends)
# and 42.94 um (VSS). Both sets were run, and the MX set below gives the larger drop.
[power]
sources.VDD = [
    ["TopMetal1", 69.32, 13.28], ["TopMetal1", 144.92, 13.28], ["TopMetal1", 220.52, 13.28], ["TopMetal1", 296.12, 13.28], ["TopMetal1", 371.72, 13.28], ["TopMetal1", 447.32, 13.28], ["TopMetal1", 522.92, 13.28],
    ["TopMetal1", 598.52, 13.28], ["TopMetal1", 674.12, 13.28], ["TopMetal1", 749.72, 13.28], ["TopMetal1", 825.32, 13.28], ["TopMetal1", 900.92, 13.28], ["TopMetal1", 976.52, 13.28], ["TopMetal1", 1052.12, 13.28],
    ["TopMetal1", 1127.72, 13.28], ["TopMetal1", 1203.32, 13.28], ["TopMetal1", 1278.92, 13.28], ["TopMetal1", 1354.52, 13.28], ["TopMetal1", 1430.12, 13.28], ["TopMetal1", 1505.72, 13.28],
    ["TopMetal1", 69.32, 72.94], ["TopMetal1", 144.92, 72.94], ["TopMetal1", 220.52, 72.94], ["TopMetal1", 296.12, 72.94], ["TopMetal1", 371.72, 72.94], ["TopMetal1", 447.32, 72.94], ["TopMetal1", 522.92, 72.94],
    ["TopMetal1", 598.52, 72.94], ["TopMetal1", 674.12, 72.94], ["TopMetal1", 749.72, 72.94], ["TopMetal1", 825.32, 72.94], ["TopMetal1", 900.92, 72.94], ["TopMetal1", 976.52, 72.94], ["TopMetal1", 1052.12, 72.94],
    ["TopMetal1", 1127.72, 72.94], ["TopMetal1", 1203.32, 72.94], ["TopMetal1", 1278.92, 72.94], ["TopMetal1", 1354.52, 72.94], ["TopMetal1", 1430.12, 72.94], ["TopMetal1", 1505.72, 72.94],
    ["TopMetal1", 69.32, 132.94], ["TopMetal1", 144.92, 132.94], ["TopMetal1", 220.52, 132.94], ["TopMetal1", 296.12, 132.94], ["TopMetal1", 371.72, 132.94], ["TopMetal1", 447.32, 132.94], ["TopMetal1", 522.92, 132.94],
    ["TopMetal1", 598.52, 132.94], ["TopMetal1", 674.12, 132.94], ["TopMetal1", 749.72, 132.94], ["TopMetal1", 825.32, 132.94], ["TopMetal1", 900.92, 132.94], ["TopMetal1", 976.52, 132.94], ["TopMetal1", 1052.12, 132.94],
    ["TopMetal1", 1127.72, 132.94], ["TopMetal1", 1203.32, 132.94], ["TopMetal1", 1278.92, 132.94], ["TopMetal1", 1354.52, 132.94], ["TopMetal1", 1430.12, 132.94], ["TopMetal1", 1505.72, 132.94],
    ["TopMetal1", 69.32, 192.94], ["TopMetal1", 144.92, 192.94], ["TopMetal1", 220.52, 192.94], ["TopMetal1", 296.12, 192.94], ["TopMetal1", 371.72, 192.94], ["TopMetal1", 447.32, 192.94], ["TopMetal1", 522.92, 192.94],
    ["TopMetal1", 598.52, 192.94], ["TopMetal1", 674.12, 192.94], ["TopMetal1", 749.72, 192.94], ["TopMetal1", 825.32, 192.94], ["TopMetal1", 900.92, 192.94], ["TopMetal1", 976.52, 192.94], ["TopMetal1", 1052.12, 192.94],
    ["TopMetal1", 1127.72, 192.94], ["TopMetal1", 1203.32, 192.94], ["TopMetal1", 1278.92, 192.94], ["TopMetal1", 1354.52, 192.94], ["TopMetal1", 1430.12, 192.94], ["TopMetal1", 1505.72, 192.94],
    ["TopMetal1", 69.32, 252.94], ["TopMetal1", 144.92, 252.94], ["TopMetal1", 220.52, 252.94], ["TopMetal1", 296.12, 252.94], ["TopMetal1", 371.72, 252.94], ["TopMetal1", 447.32, 252.94], ["TopMetal1", 522.92, 252.94],
    ["TopMetal1", 598.52, 252.94], ["TopMetal1", 674.12, 252.94], ["TopMetal1", 749.72, 252.94], ["TopMetal1", 825.32, 252.94], ["TopMetal1", 900.92, 252.94], ["TopMetal1", 976.52, 252.94], ["TopMetal1", 1052.12, 252.94],
    ["TopMetal1", 1127.72, 252.94], ["TopMetal1", 1203.32, 252.94], ["TopMetal1", 1278.92, 252.94], ["TopMetal1", 1354.52, 252.94], ["TopMetal1", 1430.12, 252.94], ["TopMetal1", 1505.72, 252.94],
    ["TopMetal1", 69.32, 312.94], ["TopMetal1", 144.92, 312.94], ["TopMetal1", 220.52, 312.94], ["TopMetal1", 296.12, 312.94], ["TopMetal1", 371.72, 312.94], ["TopMetal1", 447.32, 312.94], ["TopMetal1", 522.92, 312.94],
    ["TopMetal1", 598.52, 312.94], ["TopMetal1", 674.12, 312.94], ["TopMetal1", 749.72, 312.94], ["TopMetal1", 825.32, 312.94], ["TopMetal1", 900.92, 312.94], ["TopMetal1", 976.52, 312.94], ["TopMetal1", 1052.12, 312.94],
    ["TopMetal1", 1127.72, 312.94], ["TopMetal1", 1203.32, 312.94], ["TopMetal1", 1278.92, 312.94], ["TopMetal1", 1354.52, 312.94], ["TopMetal1", 1430.12, 312.94], ["TopMetal1", 1505.72, 312.94],
    ["TopMetal1", 69.32, 372.94], ["TopMetal1", 144.92, 372.94], ["TopMetal1", 220.52, 372.94], ["TopMetal1", 296.12, 372.94], ["TopMetal1", 371.72, 372.94], ["TopMetal1", 447.32, 372.94], ["TopMetal1", 522.92, 372.94],
    ["TopMetal1", 598.52, 372.94], ["TopMetal1", 674.12, 372.94], ["TopMetal1", 749.72, 372.94], ["TopMetal1", 825.32, 372.94], ["TopMetal1", 900.92, 372.94], ["TopMetal1", 976.52, 372.94], ["TopMetal1", 1052.12, 372.94],
    ["TopMetal1", 1127.72, 372.94], ["TopMetal1", 1203.32, 372.94], ["TopMetal1", 1278.92, 372.94], ["TopMetal1", 1354.52, 372.94], ["TopMetal1", 1430.12, 372.94], ["TopMetal1", 1505.72, 372.94],
    ["TopMetal1", 69.32, 432.94], ["TopMetal1", 144.92, 432.94], ["TopMetal1", 220.52, 432.94], ["TopMetal1", 296.12, 432.94], ["TopMetal1", 371.72, 432.94], ["TopMetal1", 447.32, 432.94], ["TopMetal1", 522.92, 432.94],
    ["TopMetal1", 598.52, 432.94], ["TopMetal1", 674.12, 432.94], ["TopMetal1", 749.72, 432.94], ["TopMetal1", 825.32, 432.94], ["TopMetal1", 900.92, 432.94], ["TopMetal1", 976.52, 432.94], ["TopMetal1", 1052.12, 432.94],
    ["TopMetal1", 1127.72, 432.94], ["TopMetal1", 1203.32, 432.94], ["TopMetal1", 1278.92, 432.94], ["TopMetal1", 1354.52, 432.94], ["TopMetal1", 1430.12, 432.94], ["TopMetal1", 1505.72, 432.94],
    ["TopMetal1", 69.32, 492.94], ["TopMetal1", 144.92, 492.94], ["TopMetal1", 220.52, 492.94], ["TopMetal1", 296.12, 492.94], ["TopMetal1", 371.72, 492.94], ["TopMetal1", 447.32, 492.94], ["TopMetal1", 522.92, 492.94],
    ["TopMetal1", 598.52, 492.94], ["TopMetal1", 674.12, 492.94], ["TopMetal1", 749.72, 492.94], ["TopMetal1", 825.32, 492.94], ["TopMetal1", 900.92, 492.94], ["TopMetal1", 976.52, 492.94], ["TopMetal1", 1052.12, 492.94],
    ["TopMetal1", 1127.72, 492.94], ["TopMetal1", 1203.32, 492.94], ["TopMetal1", 1278.92, 492.94], ["TopMetal1", 1354.52, 492.94], ["TopMetal1", 1430.12, 492.94], ["TopMetal1", 1505.72, 492.94],
    ["TopMetal1", 69.32, 552.94], ["TopMetal1", 144.92, 552.94], ["TopMetal1", 220.52, 552.94], ["TopMetal1", 296.12, 552.94], ["TopMetal1", 371.72, 552.94], ["TopMetal1", 447.32, 552.94], ["TopMetal1", 522.92, 552.94],
    ["TopMetal1", 598.52, 552.94], ["TopMetal1", 674.12, 552.94], ["TopMetal1", 749.72, 552.94], ["TopMetal1", 825.32, 552.94], ["TopMetal1", 900.92, 552.94], ["TopMetal1", 976.52, 552.94], ["TopMetal1", 1052.12, 552.94],
    ["TopMetal1", 1127.72, 552.94], ["TopMetal1", 1203.32, 552.94], ["TopMetal1", 1278.92, 552.94], ["TopMetal1", 1354.52, 552.94], ["TopMetal1", 1430.12, 552.94], ["TopMetal1", 1505.72, 552.94],
    ["TopMetal1", 69.32, 612.94], ["TopMetal1", 144.92, 612.94], ["TopMetal1", 220.52, 612.94], ["TopMetal1", 296.12, 612.94], ["TopMetal1", 371.72, 612.94], ["TopMetal1", 447.32, 612.94], ["TopMetal1", 522.92, 612.94],
    ["TopMetal1", 598.52, 612.94], ["TopMetal1", 674.12, 612.94], ["TopMetal1", 749.72, 612.94], ["TopMetal1", 825.32, 612.94], ["TopMetal1", 900.92, 612.94], ["TopMetal1", 976.52, 612.94], ["TopMetal1", 1052.12, 612.94],
    ["TopMetal1", 1127.72, 612.94], ["TopMetal1", 1203.32, 612.94], ["TopMetal1", 1278.92, 612.94], ["TopMetal1", 1354.52, 612.94], ["TopMetal1", 1430.12, 612.94], ["TopMetal1", 1505.72, 612.94],
    ["TopMetal1", 69.32, 672.94], ["TopMetal1", 144.92, 672.94], ["TopMetal1", 220.52, 672.94], ["TopMetal1", 296.12, 672.94], ["TopMetal1", 371.72, 672.94], ["TopMetal1", 447.32, 672.94], ["TopMetal1", 522.92, 672.94],
    ["TopMetal1", 598.52, 672.94], ["TopMetal1", 674.12, 672.94], ["TopMetal1", 749.72, 672.94], ["TopMetal1", 825.32, 672.94], ["TopMetal1", 900.92, 672.94], ["TopMetal1", 976.52, 672.94], ["TopMetal1", 1052.12, 672.94],
    ["TopMetal1", 1127.72, 672.94], ["TopMetal1", 1203.32, 672.94], ["TopMetal1", 1278.92, 672.94], ["TopMetal1", 1354.52, 672.94], ["TopMetal1", 1430.12, 672.94], ["TopMetal1", 1505.72, 672.94],
    ["TopMetal1", 69.32, 732.94], ["TopMetal1", 144.92, 732.94], ["TopMetal1", 220.52, 732.94], ["TopMetal1", 296.12, 732.94], ["TopMetal1", 371.72, 732.94], ["TopMetal1", 447.32, 732.94], ["TopMetal1", 522.92, 732.94],
    ["TopMetal1", 598.52, 732.94], ["TopMetal1", 674.12, 732.94], ["TopMetal1", 749.72, 732.94], ["TopMetal1", 825.32, 732.94], ["TopMetal1", 900.92, 732.94], ["TopMetal1", 976.52, 732.94], ["TopMetal1", 1052.12, 732.94],
    ["TopMetal1", 1127.72, 732.94], ["TopMetal1", 1203.32, 732.94], ["TopMetal1", 1278.92, 732.94], ["TopMetal1", 1354.52, 732.94], ["TopMetal1", 1430.12, 732.94], ["TopMetal1", 1505.72, 732.94],
    ["TopMetal1", 69.32, 792.94], ["TopMetal1", 144.92, 792.94], ["TopMetal1", 220.52, 792.94], ["TopMetal1", 296.12, 792.94], ["TopMetal1", 371.72, 792.94], ["TopMetal1", 447.32, 792.94], ["TopMetal1", 522.92, 792.94],
    ["TopMetal1", 598.52, 792.94], ["TopMetal1", 674.12, 792.94], ["TopMetal1", 749.72, 792.94], ["TopMetal1", 825.32, 792.94], ["TopMetal1", 900.92, 792.94], ["TopMetal1", 976.52, 792.94], ["TopMetal1", 1052.12, 792.94],
    ["TopMetal1", 1127.72, 792.94], ["TopMetal1", 1203.32, 792.94], ["TopMetal1", 1278.92, 792.94], ["TopMetal1", 1354.52, 792.94], ["TopMetal1", 1430.12, 792.94], ["TopMetal1", 1505.72, 792.94],
]
sources.VSS = [
    ["TopMetal1", 31.52, 42.94], ["TopMetal1", 107.12, 42.94], ["TopMetal1", 182.72, 42.94], ["TopMetal1", 258.32, 42.94], ["TopMetal1", 333.92, 42.94], ["TopMetal1", 409.52, 42.94], ["TopMetal1", 485.12, 42.94],
    ["TopMetal1", 560.72, 42.94], ["TopMetal1", 636.32, 42.94], ["TopMetal1", 711.92, 42.94], ["TopMetal1", 787.52, 42.94], ["TopMetal1", 863.12, 42.94], ["TopMetal1", 938.72, 42.94], ["TopMetal1", 1014.32, 42.94],
    ["TopMetal1", 1089.92, 42.94], ["TopMetal1", 1165.52, 42.94], ["TopMetal1", 1241.12, 42.94], ["TopMetal1", 1316.72, 42.94], ["TopMetal1", 1392.32, 42.94], ["TopMetal1", 1467.92, 42.94], ["TopMetal1", 1543.52, 42.94],
    ["TopMetal1", 31.52, 102.94], ["TopMetal1", 107.12, 102.94], ["TopMetal1", 182.72, 102.94], ["TopMetal1", 258.32, 102.94], ["TopMetal1", 333.92, 102.94], ["TopMetal1", 409.52, 102.94], ["TopMetal1", 485.12, 102.94],
    ["TopMetal1", 560.72, 102.94], ["TopMetal1", 636.32, 102.94], ["TopMetal1", 711.92, 102.94], ["TopMetal1", 787.52, 102.94], ["TopMetal1", 863.12, 102.94], ["TopMetal1", 938.72, 102.94], ["TopMetal1", 1014.32, 102.94],
    ["TopMetal1", 1089.92, 102.94], ["TopMetal1", 1165.52, 102.94], ["TopMetal1", 1241.12, 102.94], ["TopMetal1", 1316.72, 102.94], ["TopMetal1", 1392.32, 102.94], ["TopMetal1", 1467.92, 102.94], ["TopMetal1", 1543.52, 102.94],
    ["TopMetal1", 31.52, 162.94], ["TopMetal1", 107.12, 162.94], ["TopMetal1", 182.72, 162.94], ["TopMetal1", 258.32, 162.94], ["TopMetal1", 333.92, 162.94], ["TopMetal1", 409.52, 162.94], ["TopMetal1", 485.12, 162.94],
    ["TopMetal1", 560.72, 162.94], ["TopMetal1", 636.32, 162.94], ["TopMetal1", 711.92, 162.94], ["TopMetal1", 787.52, 162.94], ["TopMetal1", 863.12, 162.94], ["TopMetal1", 938.72, 162.94], ["TopMetal1", 1014.32, 162.94],
    ["TopMetal1", 1089.92, 162.94], ["TopMetal1", 1165.52, 162.94], ["TopMetal1", 1241.12, 162.94], ["TopMetal1", 1316.72, 162.94], ["TopMetal1", 1392.32, 162.94], ["TopMetal1", 1467.92, 162.94], ["TopMetal1", 1543.52, 162.94],
    ["TopMetal1", 31.52, 222.94], ["TopMetal1", 107.12, 222.94], ["TopMetal1", 182.72, 222.94], ["TopMetal1", 258.32, 222.94], ["TopMetal1", 333.92, 222.94], ["TopMetal1", 409.52, 222.94], ["TopMetal1", 485.12, 222.94],
    ["TopMetal1", 560.72, 222.94], ["TopMetal1", 636.32, 222.94], ["TopMetal1", 711.92, 222.94], ["TopMetal1", 787.52, 222.94], ["TopMetal1", 863.12, 222.94], ["TopMetal1", 938.72, 222.94], ["TopMetal1", 1014.32, 222.94],
    ["TopMetal1", 1089.92, 222.94], ["TopMetal1", 1165.52, 222.94], ["TopMetal1", 1241.12, 222.94], ["TopMetal1", 1316.72, 222.94], ["TopMetal1", 1392.32, 222.94], ["TopMetal1", 1467.92, 222.94], ["TopMetal1", 1543.52, 222.94],
    ["TopMetal1", 31.52, 282.94], ["TopMetal1", 107.12, 282.94], ["TopMetal1", 182.72, 282.94], ["TopMetal1", 258.32, 282.94], ["TopMetal1", 333.92, 282.94], ["TopMetal1", 409.52, 282.94], ["TopMetal1", 485.12, 282.94],
    ["TopMetal1", 560.72, 282.94], ["TopMetal1", 636.32, 282.94], ["TopMetal1", 711.92, 282.94], ["TopMetal1", 787.52, 282.94], ["TopMetal1", 863.12, 282.94], ["TopMetal1", 938.72, 282.94], ["TopMetal1", 1014.32, 282.94],
    ["TopMetal1", 1089.92, 282.94], ["TopMetal1", 1165.52, 282.94], ["TopMetal1", 1241.12, 282.94], ["TopMetal1", 1316.72, 282.94], ["TopMetal1", 1392.32, 282.94], ["TopMetal1", 1467.92, 282.94], ["TopMetal1", 1543.52, 282.94],
    ["TopMetal1", 31.52, 342.94], ["TopMetal1", 107.12, 342.94], ["TopMetal1", 182.72, 342.94], ["TopMetal1", 258.32, 342.94], ["TopMetal1", 333.92, 342.94], ["TopMetal1", 409.52, 342.94], ["TopMetal1", 485.12, 342.94],
    ["TopMetal1", 560.72, 342.94], ["TopMetal1", 636.32, 342.94], ["TopMetal1", 711.92, 342.94], ["TopMetal1", 787.52, 342.94], ["TopMetal1", 863.12, 342.94], ["TopMetal1", 938.72, 342.94], ["TopMetal1", 1014.32, 342.94],
    ["TopMetal1", 1089.92, 342.94], ["TopMetal1", 1165.52, 342.94], ["TopMetal1", 1241.12, 342.94], ["TopMetal1", 1316.72, 342.94], ["TopMetal1", 1392.32, 342.94], ["TopMetal1", 1467.92, 342.94], ["TopMetal1", 1543.52, 342.94],
    ["TopMetal1", 31.52, 402.94], ["TopMetal1", 107.12, 402.94], ["TopMetal1", 182.72, 402.94], ["TopMetal1", 258.32, 402.94], ["TopMetal1", 333.92, 402.94], ["TopMetal1", 409.52, 402.94], ["TopMetal1", 485.12, 402.94],
    ["TopMetal1", 560.72, 402.94], ["TopMetal1", 636.32, 402.94], ["TopMetal1", 711.92, 402.94], ["TopMetal1", 787.52, 402.94], ["TopMetal1", 863.12, 402.94], ["TopMetal1", 938.72, 402.94], ["TopMetal1", 1014.32, 402.94],
    ["TopMetal1", 1089.92, 402.94], ["TopMetal1", 1165.52, 402.94], ["TopMetal1", 1241.12, 402.94], ["TopMetal1", 1316.72, 402.94], ["TopMetal1", 1392.32, 402.94], ["TopMetal1", 1467.92, 402.94], ["TopMetal1", 1543.52, 402.94],
    ["TopMetal1", 31.52, 462.94], ["TopMetal1", 107.12, 462.94], ["TopMetal1", 182.72, 462.94], ["TopMetal1", 258.32, 462.94], ["TopMetal1", 333.92, 462.94], ["TopMetal1", 409.52, 462.94], ["TopMetal1", 485.12, 462.94],
    ["TopMetal1", 560.72, 462.94], ["TopMetal1", 636.32, 462.94], ["TopMetal1", 711.92, 462.94], ["TopMetal1", 787.52, 462.94], ["TopMetal1", 863.12, 462.94], ["TopMetal1", 938.72, 462.94], ["TopMetal1", 1014.32, 462.94],
    ["TopMetal1", 1089.92, 462.94], ["TopMetal1", 1165.52, 462.94], ["TopMetal1", 1241.12, 462.94], ["TopMetal1", 1316.72, 462.94], ["TopMetal1", 1392.32, 462.94], ["TopMetal1", 1467.92, 462.94], ["TopMetal1", 1543.52, 462.94],
    ["TopMetal1", 31.52, 522.94], ["TopMetal1", 107.12, 522.94], ["TopMetal1", 182.72, 522.94], ["TopMetal1", 258.32, 522.94], ["TopMetal1", 333.92, 522.94], ["TopMetal1", 409.52, 522.94], ["TopMetal1", 485.12, 522.94],
    ["TopMetal1", 560.72, 522.94], ["TopMetal1", 636.32, 522.94], ["TopMetal1", 711.92, 522.94], ["TopMetal1", 787.52, 522.94], ["TopMetal1", 863.12, 522.94], ["TopMetal1", 938.72, 522.94], ["TopMetal1", 1014.32, 522.94],
    ["TopMetal1", 1089.92, 522.94], ["TopMetal1", 1165.52, 522.94], ["TopMetal1", 1241.12, 522.94], ["TopMetal1", 1316.72, 522.94], ["TopMetal1", 1392.32, 522.94], ["TopMetal1", 1467.92, 522.94], ["TopMetal1", 1543.52, 522.94],
    ["TopMetal1", 31.52, 582.94], ["TopMetal1", 107.12, 582.94], ["TopMetal1", 182.72, 582.94], ["TopMetal1", 258.32, 582.94], ["TopMetal1", 333.92, 582.94], ["TopMetal1", 409.52, 582.94], ["TopMetal1", 485.12, 582.94],
    ["TopMetal1", 560.72, 582.94], ["TopMetal1", 636.32, 582.94], ["TopMetal1", 711.92, 582.94], ["TopMetal1", 787.52, 582.94], ["TopMetal1", 863.12, 582.94], ["TopMetal1", 938.72, 582.94], ["TopMetal1", 1014.32, 582.94],
    ["TopMetal1", 1089.92, 582.94], ["TopMetal1", 1165.52, 582.94], ["TopMetal1", 1241.12, 582.94], ["TopMetal1", 1316.72, 582.94], ["TopMetal1", 1392.32, 582.94], ["TopMetal1", 1467.92, 582.94], ["TopMetal1", 1543.52, 582.94],
    ["TopMetal1", 31.52, 642.94], ["TopMetal1", 107.12, 642.94], ["TopMetal1", 182.72, 642.94], ["TopMetal1", 258.32, 642.94], ["TopMetal1", 333.92, 642.94], ["TopMetal1", 409.52, 642.94], ["TopMetal1", 485.12, 642.94],
    ["TopMetal1", 560.72, 642.94], ["TopMetal1", 636.32, 642.94], ["TopMetal1", 711.92, 642.94], ["TopMetal1", 787.52, 642.94], ["TopMetal1", 863.12, 642.94], ["TopMetal1", 938.72, 642.94], ["TopMetal1", 1014.32, 642.94],
    ["TopMetal1", 1089.92, 642.94], ["TopMetal1", 1165.52, 642.94], ["TopMetal1", 1241.12, 642.94], ["TopMetal1", 1316.72, 642.94], ["TopMetal1", 1392.32, 642.94], ["TopMetal1", 1467.92, 642.94], ["TopMetal1", 1543.52, 642.94],
    ["TopMetal1", 31.52, 702.94], ["TopMetal1", 107.12, 702.94], ["TopMetal1", 182.72, 702.94], ["TopMetal1", 258.32, 702.94], ["TopMetal1", 333.92, 702.94], ["TopMetal1", 409.52, 702.94], ["TopMetal1", 485.12, 702.94],
    ["TopMetal1", 560.72, 702.94], ["TopMetal1", 636.32, 702.94], ["TopMetal1", 711.92, 702.94], ["TopMetal1", 787.52, 702.94], ["TopMetal1", 863.12, 702.94], ["TopMetal1", 938.72, 702.94], ["TopMetal1", 1014.32, 702.94],
    ["TopMetal1", 1089.92, 702.94], ["TopMetal1", 1165.52, 702.94], ["TopMetal1", 1241.12, 702.94], ["TopMetal1", 1316.72, 702.94], ["TopMetal1", 1392.32, 702.94], ["TopMetal1", 1467.92, 702.94], ["TopMetal1", 1543.52, 702.94],
    ["TopMetal1", 31.52, 762.94], ["TopMetal1", 107.12, 762.94], ["TopMetal1", 182.72, 762.94], ["TopMetal1", 258.32, 762.94], ["TopMetal1", 333.92, 762.94], ["TopMetal1", 409.52, 762.94], ["TopMetal1", 485.12, 762.94],
    ["TopMetal1", 560.72, 762.94], ["TopMetal1", 636.32, 762.94], ["TopMetal1", 711.92, 762.94], ["TopMetal1", 787.52, 762.94], ["TopMetal1", 863.12, 762.94], ["TopMetal1", 938.72, 762.94], ["TopMetal1", 1014.32, 762.94],
    ["TopMetal1", 1089.92, 762.94], ["TopMetal1", 1165.52, 762.94], ["TopMetal1", 1241.12, 762.94], ["TopMetal1", 1316.72, 762.94], ["TopMetal1", 1392.32, 762.94], ["TopMetal1", 1467.92, 762.94], ["TopMetal1", 1543.52, 762.94],
    ["TopMetal1", 31.52, 822.94], ["TopMetal1", 107.12, 822.94], ["TopMetal1", 182.72, 822.94], ["TopMetal1", 258.32, 822.94], ["TopMetal1", 333.92, 822.94], ["TopMetal1", 409.52, 822.94], ["TopMetal1", 485.12, 822.94],
    ["TopMetal1", 560.72, 822.94], ["TopMetal1", 636.32, 822.94], ["TopMetal1", 711.92, 822.94], ["TopMetal1", 787.52, 822.94], ["TopMetal1", 863.12, 822.94], ["TopMetal1", 938.72, 822.94], ["TopMetal1", 1014.32, 822.94],
    ["TopMetal1", 1089.92, 822.94], ["TopMetal1", 1165.52, 822.94], ["TopMetal1", 1241.12, 822.94], ["TopMetal1", 1316.72, 822.94], ["TopMetal1", 1392.32, 822.94], ["TopMetal1", 1467.92, 822.94], ["TopMetal1", 1543.52, 822.94],
]
