set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
}
set block_lefs {}
set block_libs {}

set netlist $results/synth/$design.v
set func_sdc constraints/jdec_lane.func.sdc

# outline
# The first synthesis with scan flops gave 388,200 um2 of cells beside the three memories' 318,852 um2,
# so 56% of the core needs 1.26 mm2: 1,547 x 817 um inside an 11.34 um margin.
set die_width 1570.08
set die_height 839.7
set core_margin 11.34

set top_signal_layer Metal5
set placement_density 0.62

set scan_chains 8
set scan_exclude {}

# floorplan figures, in um
set macro_gap 60.0
set macro_halo 5.0
set pin_channel 20.0
set pin_pitch 2.88
set pin_group_gap 20.0

# targets held by flow/lib/targets.tcl
set target_utilization {0.50 0.62}
set target_orientation {*ivl_buf* R0 *table_ram* R0 *blk_buf* MX}
set target_pin_sides {* south}
set target_supply_layer TopMetal1
set target_chains 8
