# monochrome derivative: the 1.3 lane's path classes, two Huffman tables and the 256-word table RAM
source flow/jdec_lane/r13.tcl
set func_sdc constraints/jdec_lane_mono.func.sdc
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
}

# outline
# The first synthesis with scan flops gives 342,378 um2 of cells beside the three memories' 288,620 um2, so
# 56% of the core needs 1.127 mm2. The aspect is chosen so that the top, two rows of two lanes with a 25 um
# channel and the 680 um spine, comes out at 4:3, which gives a core of 1,474.7 x 764.1 um. On whole sites
# and rows that is 1,475.04 x 767.34 um inside the 11.34 um margin.
set die_width 1497.72
set die_height 790.02

# memory lead window
# On the first placement with the estimate's lead of 1.2 ns, the worst hold into a memory input (the
# interval buffer's, slow corner) reaches zero at a lead of 0.621 ns and no memory input falls short at
# 0.9 ns or more. The memory outputs need 0.208 ns (the table RAM into cycle B), and setup into the table RAM
# (cycle A) reaches zero at 1.841 ns.
# Two lead buffers gave a lead of 1.30 ns in the first build (lane-mono-b1), with cycle A at +0.346 ns and cycle
# B at +1.160 ns after routing, while the rest of the lane kept +0.521 ns. With one buffer (lane-mono-b2) the
# lead fell to 1.16 ns and cycle B to +0.866 ns, but cycle A stayed at +0.356 ns, because its worst path
# launches in the bit window on the same clock tree that the buffer moves.
set memory_lead {0.65 1.80}
set lead_buffers 1
