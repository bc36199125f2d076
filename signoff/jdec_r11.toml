include = "signoff/jdec.limits.toml"
design = "designs/jdec_r11.json"
patience = 4

# ctrl_clk is core_clk divided by two at the source, with rising edges aligned
related_clocks = [["core_clk", "ctrl_clk"]]

[files]
synth = "build/r11/jdec/synth/jdec.v"
def = "build/r11/jdec/6_final.def"
gds = "build/r11/jdec/6_final.gds"

# Release 1.1 adds cells to the kit-update top and keeps every start cell in place.
[frozen]
start = "build/eco/jdec/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
reason = "the error report registers are taken as a functional ECO on the signed-off kit-update top; the old cones of the changed registers are removed, and legalization moves a few cells beside those that repair sizes"
# removed and moved cells, written by flow/lib/eco_except.py
# 483 gates of the old cones of the changed registers, which drive nothing after the ECO
# 6 cells that legalization moved after repair had sized them or a neighbour
except = [
    "_22969_",
    "_22970_",
    "_22971_",
    "_22972_",
    "_22973_",
    "_22975_",
    "_22978_",
    "_22985_",
    "_22988_",
    "_22990_",
    "_22991_",
    "_22992_",
    "_23002_",
    "_23003_",
    "_23004_",
    "_23005_",
    "_23006_",
    "_23007_",
    "_23008_",
    "_23009_",
    "_23010_",
    "_23011_",
    "_23012_",
    "_23013_",
    "_23014_",
    "_23015_",
    "_23017_",
    "_23018_",
    "_23019_",
    "_23021_",
    "_23025_",
    "_23026_",
    "_23027_",
    "_23028_",
    "_23031_",
    "_23032_",
    "_23033_",
    "_23035_",
    "_23036_",
    "_23037_",
    "_23038_",
    "_23039_",
    "_23040_",
    "_23043_",
    "_23044_",
    "_23045_",
    "_23046_",
    "_23047_",
    "_23048_",
    "_23049_",
    "_23050_",
    "_23051_",
    "_23052_",
    "_23053_",
    "_23054_",
    "_23055_",
    "_23056_",
    "_23057_",
    "_23058_",
    "_23059_",
    "_23060_",
    "_23061_",
    "_23062_",
    "_23065_",
    "_23066_",
    "_23070_",
    "_23071_",
    "_23072_",
    "_23073_",
    "_23076_",
    "_23077_",
    "_23080_",
    "_23081_",
    "_23082_",
    "_23083_",
    "_23084_",
    "_23085_",
    "_23086_",
    "_23087_",
    "_23088_",
    "_23089_",
    "_23090_",
    "_23091_",
    "_23092_",
    "_23093_",
    "_23094_",
    "_23095_",
    "_23096_",
    "_23097_",
    "_23098_",
    "_23099_",
    "_23100_",
    "_23101_",
    "_23102_",
    "_23103_",
    "_23104_",
    "_23105_",
    "_23106_",
    "_23107_",
    "_23108_",
    "_23109_",
    "_23110_",
    "_23111_",
    "_23112_",
    "_23113_",
    "_23114_",
    "_23115_",
    "_23116_",
    "_23117_",
    "_23118_",
    "_23119_",
    "_23120_",
    "_23121_",
    "_23122_",
    "_23123_",
    "_23142_",
    "_23143_",
    "_23149_",
    "_23152_",
    "_23155_",
    "_23159_",
    "_23164_",
    "_23165_",
    "_23168_",
    "_23169_",
    "_23170_",
    "_23171_",
    "_23175_",
    "_23176_",
    "_23177_",
    "_23178_",
    "_23179_",
    "_23180_",
    "_23181_",
    "_23182_",
    "_23183_",
    "_23184_",
    "_23185_",
    "_23186_",
    "_23187_",
    "_23188_",
    "_23189_",
    "_23190_",
    "_23191_",
    "_23192_",
    "_23193_",
    "_23194_",
    "_23195_",
    "_23196_",
    "_23197_",
    "_23198_",
    "_23199_",
    "_23200_",
    "_23201_",
    "_23202_",
    "_23203_",
    "_23204_",
    "_23205_",
    "_23207_",
    "_23208_",
    "_23209_",
    "_23210_",
    "_23211_",
    "_23212_",
    "_23213_",
    "_23214_",
    "_23216_",
    "_23217_",
    "_23218_",
    "_23219_",
    "_23220_",
    "_23221_",
    "_23222_",
    "_23223_",
    "_23224_",
    "_23225_",
    "_23226_",
    "_23227_",
    "_23228_",
    "_23229_",
    "_23230_",
    "_23231_",
    "_23232_",
    "_23233_",
    "_23234_",
    "_23236_",
    "_23237_",
    "_23238_",
    "_23239_",
    "_23244_",
    "_23245_",
    "_23246_",
    "_23253_",
    "_23256_",
    "_23258_",
    "_23259_",
    "_23261_",
    "_23262_",
    "_23263_",
    "_23264_",
    "_23265_",
    "_23266_",
    "_23269_",
    "_23274_",
    "_23275_",
    "_23276_",
    "_23277_",
    "_23278_",
    "_23279_",
    "_23280_",
    "_23281_",
    "_23282_",
    "_23283_",
    "_23285_",
    "_23292_",
    "_23293_",
    "_23294_",
    "_23298_",
    "_23303_",
    "_23307_",
    "_23308_",
    "_23309_",
    "_23310_",
    "_23311_",
    "_23313_",
    "_23314_",
    "_23315_",
    "_23316_",
    "_23317_",
    "_23318_",
    "_23319_",
    "_23320_",
    "_23321_",
    "_23322_",
    "_23323_",
    "_23324_",
    "_23327_",
    "_23328_",
    "_23329_",
    "_23331_",
    "_23332_",
    "_23333_",
    "_23334_",
    "_23335_",
    "_23336_",
    "_23337_",
    "_23338_",
    "_23339_",
    "_23340_",
    "_23341_",
    "_23342_",
    "_23343_",
    "_23344_",
    "_23345_",
    "_23346_",
    "_23347_",
    "_23348_",
    "_23349_",
    "_23350_",
    "_23351_",
    "_23352_",
    "_23353_",
    "_23354_",
    "_23355_",
    "_23356_",
    "_23358_",
    "_23359_",
    "_23360_",
    "_23361_",
    "_23362_",
    "_23363_",
    "_23364_",
    "_23365_",
    "_23366_",
    "_23367_",
    "_23368_",
    "_23369_",
    "_23371_",
    "_23372_",
    "_23373_",
    "_23374_",
    "_23375_",
    "_23376_",
    "_23377_",
    "_23378_",
    "_23379_",
    "_23380_",
    "_23381_",
    "_23382_",
    "_23383_",
    "_23384_",
    "_23385_",
    "_23386_",
    "_23387_",
    "_23388_",
    "_23389_",
    "_23390_",
    "_23391_",
    "_23392_",
    "_23393_",
    "_23394_",
    "_23395_",
    "_23396_",
    "_23397_",
    "_23398_",
    "_23399_",
    "_23400_",
    "_23438_",
    "_23439_",
    "_23440_",
    "_23441_",
    "_23442_",
    "_24320_",
    "_24324_",
    "_24325_",
    "_24326_",
    "_24327_",
    "_24329_",
    "_24330_",
    "_24333_",
    "_24334_",
    "_24337_",
    "_24338_",
    "_24339_",
    "_24340_",
    "_24341_",
    "_24342_",
    "_24343_",
    "_24344_",
    "_24345_",
    "_24346_",
    "_24349_",
    "_24350_",
    "_24351_",
    "_24352_",
    "_24354_",
    "_24355_",
    "_24356_",
    "_24357_",
    "_24358_",
    "_24359_",
    "_24360_",
    "_24361_",
    "_24362_",
    "_24363_",
    "_24364_",
    "_24365_",
    "_24366_",
    "_24367_",
    "_24368_",
    "_24369_",
    "_24370_",
    "_24371_",
    "_24372_",
    "_24373_",
    "_24374_",
    "_24375_",
    "_24376_",
    "_24377_",
    "_24378_",
    "_24379_",
    "_24380_",
    "_24381_",
    "_24382_",
    "_24383_",
    "_24384_",
    "_24385_",
    "_24386_",
    "_24387_",
    "_24388_",
    "_24389_",
    "_24390_",
    "_24391_",
    "_24392_",
    "_24393_",
    "_24394_",
    "_24395_",
    "_35303_",
    "_35304_",
    "_35305_",
    "_35306_",
    "_35307_",
    "_35308_",
    "_35309_",
    "_35310_",
    "_35311_",
    "_35312_",
    "_35313_",
    "_35314_",
    "_35315_",
    "_35316_",
    "_35317_",
    "_35318_",
    "_35319_",
    "_35320_",
    "_35321_",
    "_35322_",
    "_38225_",
    "_38226_",
    "_38227_",
    "_38228_",
    "_38229_",
    "_38230_",
    "_38231_",
    "_38232_",
    "_38233_",
    "_38234_",
    "_38239_",
    "_38240_",
    "_38241_",
    "_38242_",
    "_38246_",
    "_38247_",
    "_38250_",
    "_38251_",
    "_38252_",
    "_38253_",
    "_38254_",
    "_38255_",
    "_38268_",
    "_38269_",
    "fanout11160",
    "fanout11292",
    "fanout11296",
    "fanout11335",
    "fanout13296",
    "fanout13302",
    "fanout13305",
    "fanout13322",
    "fanout13335",
    "fanout13363",
    "fanout13366",
    "fanout13367",
    "fanout13368",
    "fanout13369",
    "fanout9362",
    "hold10736",
    "hold12565",
    "hold12572",
    "rebuffer10422",
    "rebuffer10457",
    "rebuffer3147",
    "rebuffer3690",
    "rebuffer3691",
    "rebuffer3692",
    "rebuffer3693",
    "rebuffer3822",
    "rebuffer3825",
    "rebuffer3826",
    "rebuffer3827",
    "rebuffer3830",
    "rebuffer3834",
    "rebuffer3835",
    "rebuffer3836",
    "rebuffer3838",
    "rebuffer3840",
    "rebuffer4074",
    "rebuffer5332",
    "rebuffer5333",
    "rebuffer5334",
    "rebuffer5335",
    "rebuffer5336",
    "rebuffer5337",
    "rebuffer5338",
    "rebuffer5339",
    "rebuffer5340",
    "rebuffer5341",
    "rebuffer5342",
    "rebuffer5343",
    "rebuffer5344",
    "rebuffer5354",
    "rebuffer5468",
    "rebuffer5469",
    "rebuffer5470",
    "rebuffer5471",
    "rebuffer5774",
    "rebuffer5776",
    "rebuffer5777",
    "rebuffer5778",
    "rebuffer7452",
    "rebuffer7465",
    "rebuffer7466",
    "rebuffer9733",
    "fanout12670",
    "fanout12736",
    "hold12043",
    "rebuffer6550",
    "rebuffer6731",
    "rebuffer7652",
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
lef = "build/eco/jdec_lane/abstract/jdec_lane.lef"
gds = "build/eco/jdec_lane/6_final.gds"
lib = { slow = "build/eco/jdec_lane/abstract/jdec_lane_slow.lib", typical = "build/eco/jdec_lane/abstract/jdec_lane_typ.lib", fast = "build/eco/jdec_lane/abstract/jdec_lane_fast.lib" }
report = "build/signoff/jdec_lane_eco/report.json"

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
