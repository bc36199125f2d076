set sram_macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set lane_views [file dirname $results]/jdec_lane/abstract
set block_lefs [list $lane_views/$lane_design.lef]
set block_libs [concat {*}[lmap corner {slow typ fast} {list $corner $lane_views/${lane_design}_$corner.lib}]]

set netlist $results/synth/$design.v
set func_sdc constraints/jdec.func.sdc

# outline
# The die is set by the lanes: two rows of two with a 25 um channel between the lanes of a row, a 680 um
# spine between the rows, and a margin for the supply ring. That gives close to 4:3.
set lane_channel 25.0
set spine_height 680.0
set core_margin 22.68

proc block_outline {} {
    set lane [[ord::get_db] findMaster $::lane_design]
    set lane_width [microns [$lane getWidth]]
    set lane_height [microns [$lane getHeight]]
    set ::die_width [expr {2 * $lane_width + $::lane_channel + 2 * $::core_margin}]
    set ::die_height [expr {2 * $lane_height + $::spine_height + 2 * $::core_margin}]
}

set top_signal_layer TopMetal1
set placement_density 0.55

set scan_chains 8
set scan_exclude {*u_reset*}

# floorplan figures, in um
set link_channel 110.0
set bank_gap 20.0
set macro_halo 5.0
set pin_channel 15.0
set pin_pitch 2.94

# targets held by flow/lib/targets.tcl
set target_aspect 1.3333
set target_channel 25.0
set target_channel_master $lane_design
set target_orientation {*u_lane0 R0 *u_lane1 R0 *u_lane2 MX *u_lane3 MX *u_bank0* R0 *u_bank1* R0 *u_bank2* MX *u_bank3* MX}
set target_pin_sides {m_axis_* east * west}
set target_supply_layer TopMetal2
set target_chains 9

# setup fix on the routed top, judged on extracted wires at each corner's RC, and the final stage read from it
# The router's extraction reads about 2% more wire capacitance than sign-off's, so the fix sees the worst
# paths a little late. The margin covers nets on which it reads less, by up to 8%.
set fix_setup_margin 0.1
set final_source 5_3_fix
