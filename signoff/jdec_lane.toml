include = "signoff/jdec_lane.limits.toml"
design = "designs/jdec_lane.json"
patience = 2

[files]
synth = "build/jdec_lane/synth/jdec_lane.v"
def = "build/jdec_lane/6_final.def"
gds = "build/jdec_lane/6_final.gds"

# the kit's own cell views, which synthesis and the flow read
# The flow platform keeps an older revision of them.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[mode]]
name = "func"
sdc = ["constraints/jdec_lane.func.sdc"]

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
# and 42.94 um (VSS). Both sets were run, and the R0 set below gives the larger drop.
[power]
sources.VDD = [
    ["TopMetal1", 69.32, 26.66], ["TopMetal1", 144.92, 26.66], ["TopMetal1", 220.52, 26.66], ["TopMetal1", 296.12, 26.66], ["TopMetal1", 371.72, 26.66], ["TopMetal1", 447.32, 26.66], ["TopMetal1", 522.92, 26.66],
    ["TopMetal1", 598.52, 26.66], ["TopMetal1", 674.12, 26.66], ["TopMetal1", 749.72, 26.66], ["TopMetal1", 825.32, 26.66], ["TopMetal1", 900.92, 26.66], ["TopMetal1", 976.52, 26.66], ["TopMetal1", 1052.12, 26.66],
    ["TopMetal1", 1127.72, 26.66], ["TopMetal1", 1203.32, 26.66], ["TopMetal1", 1278.92, 26.66], ["TopMetal1", 1354.52, 26.66], ["TopMetal1", 1430.12, 26.66], ["TopMetal1", 1505.72, 26.66],
    ["TopMetal1", 69.32, 86.66], ["TopMetal1", 144.92, 86.66], ["TopMetal1", 220.52, 86.66], ["TopMetal1", 296.12, 86.66], ["TopMetal1", 371.72, 86.66], ["TopMetal1", 447.32, 86.66], ["TopMetal1", 522.92, 86.66],
    ["TopMetal1", 598.52, 86.66], ["TopMetal1", 674.12, 86.66], ["TopMetal1", 749.72, 86.66], ["TopMetal1", 825.32, 86.66], ["TopMetal1", 900.92, 86.66], ["TopMetal1", 976.52, 86.66], ["TopMetal1", 1052.12, 86.66],
    ["TopMetal1", 1127.72, 86.66], ["TopMetal1", 1203.32, 86.66], ["TopMetal1", 1278.92, 86.66], ["TopMetal1", 1354.52, 86.66], ["TopMetal1", 1430.12, 86.66], ["TopMetal1", 1505.72, 86.66],
    ["TopMetal1", 69.32, 146.66], ["TopMetal1", 144.92, 146.66], ["TopMetal1", 220.52, 146.66], ["TopMetal1", 296.12, 146.66], ["TopMetal1", 371.72, 146.66], ["TopMetal1", 447.32, 146.66], ["TopMetal1", 522.92, 146.66],
    ["TopMetal1", 598.52, 146.66], ["TopMetal1", 674.12, 146.66], ["TopMetal1", 749.72, 146.66], ["TopMetal1", 825.32, 146.66], ["TopMetal1", 900.92, 146.66], ["TopMetal1", 976.52, 146.66], ["TopMetal1", 1052.12, 146.66],
    ["TopMetal1", 1127.72, 146.66], ["TopMetal1", 1203.32, 146.66], ["TopMetal1", 1278.92, 146.66], ["TopMetal1", 1354.52, 146.66], ["TopMetal1", 1430.12, 146.66], ["TopMetal1", 1505.72, 146.66],
    ["TopMetal1", 69.32, 206.66], ["TopMetal1", 144.92, 206.66], ["TopMetal1", 220.52, 206.66], ["TopMetal1", 296.12, 206.66], ["TopMetal1", 371.72, 206.66], ["TopMetal1", 447.32, 206.66], ["TopMetal1", 522.92, 206.66],
    ["TopMetal1", 598.52, 206.66], ["TopMetal1", 674.12, 206.66], ["TopMetal1", 749.72, 206.66], ["TopMetal1", 825.32, 206.66], ["TopMetal1", 900.92, 206.66], ["TopMetal1", 976.52, 206.66], ["TopMetal1", 1052.12, 206.66],
    ["TopMetal1", 1127.72, 206.66], ["TopMetal1", 1203.32, 206.66], ["TopMetal1", 1278.92, 206.66], ["TopMetal1", 1354.52, 206.66], ["TopMetal1", 1430.12, 206.66], ["TopMetal1", 1505.72, 206.66],
    ["TopMetal1", 69.32, 266.66], ["TopMetal1", 144.92, 266.66], ["TopMetal1", 220.52, 266.66], ["TopMetal1", 296.12, 266.66], ["TopMetal1", 371.72, 266.66], ["TopMetal1", 447.32, 266.66], ["TopMetal1", 522.92, 266.66],
    ["TopMetal1", 598.52, 266.66], ["TopMetal1", 674.12, 266.66], ["TopMetal1", 749.72, 266.66], ["TopMetal1", 825.32, 266.66], ["TopMetal1", 900.92, 266.66], ["TopMetal1", 976.52, 266.66], ["TopMetal1", 1052.12, 266.66],
    ["TopMetal1", 1127.72, 266.66], ["TopMetal1", 1203.32, 266.66], ["TopMetal1", 1278.92, 266.66], ["TopMetal1", 1354.52, 266.66], ["TopMetal1", 1430.12, 266.66], ["TopMetal1", 1505.72, 266.66],
    ["TopMetal1", 69.32, 326.66], ["TopMetal1", 144.92, 326.66], ["TopMetal1", 220.52, 326.66], ["TopMetal1", 296.12, 326.66], ["TopMetal1", 371.72, 326.66], ["TopMetal1", 447.32, 326.66], ["TopMetal1", 522.92, 326.66],
    ["TopMetal1", 598.52, 326.66], ["TopMetal1", 674.12, 326.66], ["TopMetal1", 749.72, 326.66], ["TopMetal1", 825.32, 326.66], ["TopMetal1", 900.92, 326.66], ["TopMetal1", 976.52, 326.66], ["TopMetal1", 1052.12, 326.66],
    ["TopMetal1", 1127.72, 326.66], ["TopMetal1", 1203.32, 326.66], ["TopMetal1", 1278.92, 326.66], ["TopMetal1", 1354.52, 326.66], ["TopMetal1", 1430.12, 326.66], ["TopMetal1", 1505.72, 326.66],
    ["TopMetal1", 69.32, 386.66], ["TopMetal1", 144.92, 386.66], ["TopMetal1", 220.52, 386.66], ["TopMetal1", 296.12, 386.66], ["TopMetal1", 371.72, 386.66], ["TopMetal1", 447.32, 386.66], ["TopMetal1", 522.92, 386.66],
    ["TopMetal1", 598.52, 386.66], ["TopMetal1", 674.12, 386.66], ["TopMetal1", 749.72, 386.66], ["TopMetal1", 825.32, 386.66], ["TopMetal1", 900.92, 386.66], ["TopMetal1", 976.52, 386.66], ["TopMetal1", 1052.12, 386.66],
    ["TopMetal1", 1127.72, 386.66], ["TopMetal1", 1203.32, 386.66], ["TopMetal1", 1278.92, 386.66], ["TopMetal1", 1354.52, 386.66], ["TopMetal1", 1430.12, 386.66], ["TopMetal1", 1505.72, 386.66],
    ["TopMetal1", 69.32, 446.66], ["TopMetal1", 144.92, 446.66], ["TopMetal1", 220.52, 446.66], ["TopMetal1", 296.12, 446.66], ["TopMetal1", 371.72, 446.66], ["TopMetal1", 447.32, 446.66], ["TopMetal1", 522.92, 446.66],
    ["TopMetal1", 598.52, 446.66], ["TopMetal1", 674.12, 446.66], ["TopMetal1", 749.72, 446.66], ["TopMetal1", 825.32, 446.66], ["TopMetal1", 900.92, 446.66], ["TopMetal1", 976.52, 446.66], ["TopMetal1", 1052.12, 446.66],
    ["TopMetal1", 1127.72, 446.66], ["TopMetal1", 1203.32, 446.66], ["TopMetal1", 1278.92, 446.66], ["TopMetal1", 1354.52, 446.66], ["TopMetal1", 1430.12, 446.66], ["TopMetal1", 1505.72, 446.66],
    ["TopMetal1", 69.32, 506.66], ["TopMetal1", 144.92, 506.66], ["TopMetal1", 220.52, 506.66], ["TopMetal1", 296.12, 506.66], ["TopMetal1", 371.72, 506.66], ["TopMetal1", 447.32, 506.66], ["TopMetal1", 522.92, 506.66],
    ["TopMetal1", 598.52, 506.66], ["TopMetal1", 674.12, 506.66], ["TopMetal1", 749.72, 506.66], ["TopMetal1", 825.32, 506.66], ["TopMetal1", 900.92, 506.66], ["TopMetal1", 976.52, 506.66], ["TopMetal1", 1052.12, 506.66],
    ["TopMetal1", 1127.72, 506.66], ["TopMetal1", 1203.32, 506.66], ["TopMetal1", 1278.92, 506.66], ["TopMetal1", 1354.52, 506.66], ["TopMetal1", 1430.12, 506.66], ["TopMetal1", 1505.72, 506.66],
    ["TopMetal1", 69.32, 566.66], ["TopMetal1", 144.92, 566.66], ["TopMetal1", 220.52, 566.66], ["TopMetal1", 296.12, 566.66], ["TopMetal1", 371.72, 566.66], ["TopMetal1", 447.32, 566.66], ["TopMetal1", 522.92, 566.66],
    ["TopMetal1", 598.52, 566.66], ["TopMetal1", 674.12, 566.66], ["TopMetal1", 749.72, 566.66], ["TopMetal1", 825.32, 566.66], ["TopMetal1", 900.92, 566.66], ["TopMetal1", 976.52, 566.66], ["TopMetal1", 1052.12, 566.66],
    ["TopMetal1", 1127.72, 566.66], ["TopMetal1", 1203.32, 566.66], ["TopMetal1", 1278.92, 566.66], ["TopMetal1", 1354.52, 566.66], ["TopMetal1", 1430.12, 566.66], ["TopMetal1", 1505.72, 566.66],
    ["TopMetal1", 69.32, 626.66], ["TopMetal1", 144.92, 626.66], ["TopMetal1", 220.52, 626.66], ["TopMetal1", 296.12, 626.66], ["TopMetal1", 371.72, 626.66], ["TopMetal1", 447.32, 626.66], ["TopMetal1", 522.92, 626.66],
    ["TopMetal1", 598.52, 626.66], ["TopMetal1", 674.12, 626.66], ["TopMetal1", 749.72, 626.66], ["TopMetal1", 825.32, 626.66], ["TopMetal1", 900.92, 626.66], ["TopMetal1", 976.52, 626.66], ["TopMetal1", 1052.12, 626.66],
    ["TopMetal1", 1127.72, 626.66], ["TopMetal1", 1203.32, 626.66], ["TopMetal1", 1278.92, 626.66], ["TopMetal1", 1354.52, 626.66], ["TopMetal1", 1430.12, 626.66], ["TopMetal1", 1505.72, 626.66],
    ["TopMetal1", 69.32, 686.66], ["TopMetal1", 144.92, 686.66], ["TopMetal1", 220.52, 686.66], ["TopMetal1", 296.12, 686.66], ["TopMetal1", 371.72, 686.66], ["TopMetal1", 447.32, 686.66], ["TopMetal1", 522.92, 686.66],
    ["TopMetal1", 598.52, 686.66], ["TopMetal1", 674.12, 686.66], ["TopMetal1", 749.72, 686.66], ["TopMetal1", 825.32, 686.66], ["TopMetal1", 900.92, 686.66], ["TopMetal1", 976.52, 686.66], ["TopMetal1", 1052.12, 686.66],
    ["TopMetal1", 1127.72, 686.66], ["TopMetal1", 1203.32, 686.66], ["TopMetal1", 1278.92, 686.66], ["TopMetal1", 1354.52, 686.66], ["TopMetal1", 1430.12, 686.66], ["TopMetal1", 1505.72, 686.66],
    ["TopMetal1", 69.32, 746.66], ["TopMetal1", 144.92, 746.66], ["TopMetal1", 220.52, 746.66], ["TopMetal1", 296.12, 746.66], ["TopMetal1", 371.72, 746.66], ["TopMetal1", 447.32, 746.66], ["TopMetal1", 522.92, 746.66],
    ["TopMetal1", 598.52, 746.66], ["TopMetal1", 674.12, 746.66], ["TopMetal1", 749.72, 746.66], ["TopMetal1", 825.32, 746.66], ["TopMetal1", 900.92, 746.66], ["TopMetal1", 976.52, 746.66], ["TopMetal1", 1052.12, 746.66],
    ["TopMetal1", 1127.72, 746.66], ["TopMetal1", 1203.32, 746.66], ["TopMetal1", 1278.92, 746.66], ["TopMetal1", 1354.52, 746.66], ["TopMetal1", 1430.12, 746.66], ["TopMetal1", 1505.72, 746.66],
    ["TopMetal1", 69.32, 806.66], ["TopMetal1", 144.92, 806.66], ["TopMetal1", 220.52, 806.66], ["TopMetal1", 296.12, 806.66], ["TopMetal1", 371.72, 806.66], ["TopMetal1", 447.32, 806.66], ["TopMetal1", 522.92, 806.66],
    ["TopMetal1", 598.52, 806.66], ["TopMetal1", 674.12, 806.66], ["TopMetal1", 749.72, 806.66], ["TopMetal1", 825.32, 806.66], ["TopMetal1", 900.92, 806.66], ["TopMetal1", 976.52, 806.66], ["TopMetal1", 1052.12, 806.66],
    ["TopMetal1", 1127.72, 806.66], ["TopMetal1", 1203.32, 806.66], ["TopMetal1", 1278.92, 806.66], ["TopMetal1", 1354.52, 806.66], ["TopMetal1", 1430.12, 806.66], ["TopMetal1", 1505.72, 806.66],
]
sources.VSS = [
    ["TopMetal1", 31.52, 56.66], ["TopMetal1", 107.12, 56.66], ["TopMetal1", 182.72, 56.66], ["TopMetal1", 258.32, 56.66], ["TopMetal1", 333.92, 56.66], ["TopMetal1", 409.52, 56.66], ["TopMetal1", 485.12, 56.66],
    ["TopMetal1", 560.72, 56.66], ["TopMetal1", 636.32, 56.66], ["TopMetal1", 711.92, 56.66], ["TopMetal1", 787.52, 56.66], ["TopMetal1", 863.12, 56.66], ["TopMetal1", 938.72, 56.66], ["TopMetal1", 1014.32, 56.66],
    ["TopMetal1", 1089.92, 56.66], ["TopMetal1", 1165.52, 56.66], ["TopMetal1", 1241.12, 56.66], ["TopMetal1", 1316.72, 56.66], ["TopMetal1", 1392.32, 56.66], ["TopMetal1", 1467.92, 56.66], ["TopMetal1", 1543.52, 56.66],
    ["TopMetal1", 31.52, 116.66], ["TopMetal1", 107.12, 116.66], ["TopMetal1", 182.72, 116.66], ["TopMetal1", 258.32, 116.66], ["TopMetal1", 333.92, 116.66], ["TopMetal1", 409.52, 116.66], ["TopMetal1", 485.12, 116.66],
    ["TopMetal1", 560.72, 116.66], ["TopMetal1", 636.32, 116.66], ["TopMetal1", 711.92, 116.66], ["TopMetal1", 787.52, 116.66], ["TopMetal1", 863.12, 116.66], ["TopMetal1", 938.72, 116.66], ["TopMetal1", 1014.32, 116.66],
    ["TopMetal1", 1089.92, 116.66], ["TopMetal1", 1165.52, 116.66], ["TopMetal1", 1241.12, 116.66], ["TopMetal1", 1316.72, 116.66], ["TopMetal1", 1392.32, 116.66], ["TopMetal1", 1467.92, 116.66], ["TopMetal1", 1543.52, 116.66],
    ["TopMetal1", 31.52, 176.66], ["TopMetal1", 107.12, 176.66], ["TopMetal1", 182.72, 176.66], ["TopMetal1", 258.32, 176.66], ["TopMetal1", 333.92, 176.66], ["TopMetal1", 409.52, 176.66], ["TopMetal1", 485.12, 176.66],
    ["TopMetal1", 560.72, 176.66], ["TopMetal1", 636.32, 176.66], ["TopMetal1", 711.92, 176.66], ["TopMetal1", 787.52, 176.66], ["TopMetal1", 863.12, 176.66], ["TopMetal1", 938.72, 176.66], ["TopMetal1", 1014.32, 176.66],
    ["TopMetal1", 1089.92, 176.66], ["TopMetal1", 1165.52, 176.66], ["TopMetal1", 1241.12, 176.66], ["TopMetal1", 1316.72, 176.66], ["TopMetal1", 1392.32, 176.66], ["TopMetal1", 1467.92, 176.66], ["TopMetal1", 1543.52, 176.66],
    ["TopMetal1", 31.52, 236.66], ["TopMetal1", 107.12, 236.66], ["TopMetal1", 182.72, 236.66], ["TopMetal1", 258.32, 236.66], ["TopMetal1", 333.92, 236.66], ["TopMetal1", 409.52, 236.66], ["TopMetal1", 485.12, 236.66],
    ["TopMetal1", 560.72, 236.66], ["TopMetal1", 636.32, 236.66], ["TopMetal1", 711.92, 236.66], ["TopMetal1", 787.52, 236.66], ["TopMetal1", 863.12, 236.66], ["TopMetal1", 938.72, 236.66], ["TopMetal1", 1014.32, 236.66],
    ["TopMetal1", 1089.92, 236.66], ["TopMetal1", 1165.52, 236.66], ["TopMetal1", 1241.12, 236.66], ["TopMetal1", 1316.72, 236.66], ["TopMetal1", 1392.32, 236.66], ["TopMetal1", 1467.92, 236.66], ["TopMetal1", 1543.52, 236.66],
    ["TopMetal1", 31.52, 296.66], ["TopMetal1", 107.12, 296.66], ["TopMetal1", 182.72, 296.66], ["TopMetal1", 258.32, 296.66], ["TopMetal1", 333.92, 296.66], ["TopMetal1", 409.52, 296.66], ["TopMetal1", 485.12, 296.66],
    ["TopMetal1", 560.72, 296.66], ["TopMetal1", 636.32, 296.66], ["TopMetal1", 711.92, 296.66], ["TopMetal1", 787.52, 296.66], ["TopMetal1", 863.12, 296.66], ["TopMetal1", 938.72, 296.66], ["TopMetal1", 1014.32, 296.66],
    ["TopMetal1", 1089.92, 296.66], ["TopMetal1", 1165.52, 296.66], ["TopMetal1", 1241.12, 296.66], ["TopMetal1", 1316.72, 296.66], ["TopMetal1", 1392.32, 296.66], ["TopMetal1", 1467.92, 296.66], ["TopMetal1", 1543.52, 296.66],
    ["TopMetal1", 31.52, 356.66], ["TopMetal1", 107.12, 356.66], ["TopMetal1", 182.72, 356.66], ["TopMetal1", 258.32, 356.66], ["TopMetal1", 333.92, 356.66], ["TopMetal1", 409.52, 356.66], ["TopMetal1", 485.12, 356.66],
    ["TopMetal1", 560.72, 356.66], ["TopMetal1", 636.32, 356.66], ["TopMetal1", 711.92, 356.66], ["TopMetal1", 787.52, 356.66], ["TopMetal1", 863.12, 356.66], ["TopMetal1", 938.72, 356.66], ["TopMetal1", 1014.32, 356.66],
    ["TopMetal1", 1089.92, 356.66], ["TopMetal1", 1165.52, 356.66], ["TopMetal1", 1241.12, 356.66], ["TopMetal1", 1316.72, 356.66], ["TopMetal1", 1392.32, 356.66], ["TopMetal1", 1467.92, 356.66], ["TopMetal1", 1543.52, 356.66],
    ["TopMetal1", 31.52, 416.66], ["TopMetal1", 107.12, 416.66], ["TopMetal1", 182.72, 416.66], ["TopMetal1", 258.32, 416.66], ["TopMetal1", 333.92, 416.66], ["TopMetal1", 409.52, 416.66], ["TopMetal1", 485.12, 416.66],
    ["TopMetal1", 560.72, 416.66], ["TopMetal1", 636.32, 416.66], ["TopMetal1", 711.92, 416.66], ["TopMetal1", 787.52, 416.66], ["TopMetal1", 863.12, 416.66], ["TopMetal1", 938.72, 416.66], ["TopMetal1", 1014.32, 416.66],
    ["TopMetal1", 1089.92, 416.66], ["TopMetal1", 1165.52, 416.66], ["TopMetal1", 1241.12, 416.66], ["TopMetal1", 1316.72, 416.66], ["TopMetal1", 1392.32, 416.66], ["TopMetal1", 1467.92, 416.66], ["TopMetal1", 1543.52, 416.66],
    ["TopMetal1", 31.52, 476.66], ["TopMetal1", 107.12, 476.66], ["TopMetal1", 182.72, 476.66], ["TopMetal1", 258.32, 476.66], ["TopMetal1", 333.92, 476.66], ["TopMetal1", 409.52, 476.66], ["TopMetal1", 485.12, 476.66],
    ["TopMetal1", 560.72, 476.66], ["TopMetal1", 636.32, 476.66], ["TopMetal1", 711.92, 476.66], ["TopMetal1", 787.52, 476.66], ["TopMetal1", 863.12, 476.66], ["TopMetal1", 938.72, 476.66], ["TopMetal1", 1014.32, 476.66],
    ["TopMetal1", 1089.92, 476.66], ["TopMetal1", 1165.52, 476.66], ["TopMetal1", 1241.12, 476.66], ["TopMetal1", 1316.72, 476.66], ["TopMetal1", 1392.32, 476.66], ["TopMetal1", 1467.92, 476.66], ["TopMetal1", 1543.52, 476.66],
    ["TopMetal1", 31.52, 536.66], ["TopMetal1", 107.12, 536.66], ["TopMetal1", 182.72, 536.66], ["TopMetal1", 258.32, 536.66], ["TopMetal1", 333.92, 536.66], ["TopMetal1", 409.52, 536.66], ["TopMetal1", 485.12, 536.66],
    ["TopMetal1", 560.72, 536.66], ["TopMetal1", 636.32, 536.66], ["TopMetal1", 711.92, 536.66], ["TopMetal1", 787.52, 536.66], ["TopMetal1", 863.12, 536.66], ["TopMetal1", 938.72, 536.66], ["TopMetal1", 1014.32, 536.66],
    ["TopMetal1", 1089.92, 536.66], ["TopMetal1", 1165.52, 536.66], ["TopMetal1", 1241.12, 536.66], ["TopMetal1", 1316.72, 536.66], ["TopMetal1", 1392.32, 536.66], ["TopMetal1", 1467.92, 536.66], ["TopMetal1", 1543.52, 536.66],
    ["TopMetal1", 31.52, 596.66], ["TopMetal1", 107.12, 596.66], ["TopMetal1", 182.72, 596.66], ["TopMetal1", 258.32, 596.66], ["TopMetal1", 333.92, 596.66], ["TopMetal1", 409.52, 596.66], ["TopMetal1", 485.12, 596.66],
    ["TopMetal1", 560.72, 596.66], ["TopMetal1", 636.32, 596.66], ["TopMetal1", 711.92, 596.66], ["TopMetal1", 787.52, 596.66], ["TopMetal1", 863.12, 596.66], ["TopMetal1", 938.72, 596.66], ["TopMetal1", 1014.32, 596.66],
    ["TopMetal1", 1089.92, 596.66], ["TopMetal1", 1165.52, 596.66], ["TopMetal1", 1241.12, 596.66], ["TopMetal1", 1316.72, 596.66], ["TopMetal1", 1392.32, 596.66], ["TopMetal1", 1467.92, 596.66], ["TopMetal1", 1543.52, 596.66],
    ["TopMetal1", 31.52, 656.66], ["TopMetal1", 107.12, 656.66], ["TopMetal1", 182.72, 656.66], ["TopMetal1", 258.32, 656.66], ["TopMetal1", 333.92, 656.66], ["TopMetal1", 409.52, 656.66], ["TopMetal1", 485.12, 656.66],
    ["TopMetal1", 560.72, 656.66], ["TopMetal1", 636.32, 656.66], ["TopMetal1", 711.92, 656.66], ["TopMetal1", 787.52, 656.66], ["TopMetal1", 863.12, 656.66], ["TopMetal1", 938.72, 656.66], ["TopMetal1", 1014.32, 656.66],
    ["TopMetal1", 1089.92, 656.66], ["TopMetal1", 1165.52, 656.66], ["TopMetal1", 1241.12, 656.66], ["TopMetal1", 1316.72, 656.66], ["TopMetal1", 1392.32, 656.66], ["TopMetal1", 1467.92, 656.66], ["TopMetal1", 1543.52, 656.66],
    ["TopMetal1", 31.52, 716.66], ["TopMetal1", 107.12, 716.66], ["TopMetal1", 182.72, 716.66], ["TopMetal1", 258.32, 716.66], ["TopMetal1", 333.92, 716.66], ["TopMetal1", 409.52, 716.66], ["TopMetal1", 485.12, 716.66],
    ["TopMetal1", 560.72, 716.66], ["TopMetal1", 636.32, 716.66], ["TopMetal1", 711.92, 716.66], ["TopMetal1", 787.52, 716.66], ["TopMetal1", 863.12, 716.66], ["TopMetal1", 938.72, 716.66], ["TopMetal1", 1014.32, 716.66],
    ["TopMetal1", 1089.92, 716.66], ["TopMetal1", 1165.52, 716.66], ["TopMetal1", 1241.12, 716.66], ["TopMetal1", 1316.72, 716.66], ["TopMetal1", 1392.32, 716.66], ["TopMetal1", 1467.92, 716.66], ["TopMetal1", 1543.52, 716.66],
    ["TopMetal1", 31.52, 776.66], ["TopMetal1", 107.12, 776.66], ["TopMetal1", 182.72, 776.66], ["TopMetal1", 258.32, 776.66], ["TopMetal1", 333.92, 776.66], ["TopMetal1", 409.52, 776.66], ["TopMetal1", 485.12, 776.66],
    ["TopMetal1", 560.72, 776.66], ["TopMetal1", 636.32, 776.66], ["TopMetal1", 711.92, 776.66], ["TopMetal1", 787.52, 776.66], ["TopMetal1", 863.12, 776.66], ["TopMetal1", 938.72, 776.66], ["TopMetal1", 1014.32, 776.66],
    ["TopMetal1", 1089.92, 776.66], ["TopMetal1", 1165.52, 776.66], ["TopMetal1", 1241.12, 776.66], ["TopMetal1", 1316.72, 776.66], ["TopMetal1", 1392.32, 776.66], ["TopMetal1", 1467.92, 776.66], ["TopMetal1", 1543.52, 776.66],
]
