# flat timing of the top with every lane read from its own routed netlist and parasitics
# One corner and one mode a session, so that no corner's delays leak into another's.
set build $::env(BUILD)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [expr {[info exists ::env(DESIGN_SUFFIX)] ? $::env(DESIGN_SUFFIX) : ""}]
file mkdir $out
set_thread_count $::env(THREADS)

# cells and memories of both levels
# The memories have no -40 C view, so the fast corner takes their -55 C one.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set memories {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
# The ECO is timed with the updated kit's cells.
set cell_libs [expr {[info exists ::env(KIT_UPDATE)] ? "$::env(KIT_UPDATE)/lib" : "$kit/sg13g2_stdcell/lib"}]
read_liberty $cell_libs/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# both routed netlists, linked from Liberty with the lane kept as a module of the top, so that each lane's
# parasitics join the top's at its pins
# Fill and antenna cells have no Liberty view and link as empty boxes.
read_verilog $build/jdec_lane/6_final.v
read_verilog $build/jdec/6_final.v
link_design -hier jdec$suffix

# extracted parasitics of the top and of each lane instance, at the corner's own RC
read_spef $build/jdec/6_final_$corner.spef
set lanes [lsort [lmap cell [get_cells -filter "ref_name == jdec_lane$suffix" u_lane*] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    error "flat: [llength $lanes] lane instances, not 4"
}
foreach lane $lanes {
    read_spef -path $lane $build/jdec_lane/6_final_$corner.spef
}

set ::clock_tree_built 1
# a speed grade has functional constraints of its own
set constraints constraints/jdec.$mode.sdc
if {$mode eq "func" && [info exists ::env(FLAT_FUNC_SDC)]} {
    set constraints $::env(FLAT_FUNC_SDC)
}
read_sdc $constraints
set_propagated_clock [all_clocks]

# figures
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set report $out/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay max -through [get_pins u_lane*/*] -group_path_count 3 >> $report
report_checks -path_delay min -through [get_pins u_lane*/*] -group_path_count 3 >> $report
report_check_types -violators >> $report
puts [format "flat: %s %s setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $mode $corner $setup $setup_tns $hold $hold_tns]
if {$setup < 0 || $hold < 0} {
    puts "flat: FAIL $mode $corner"
    exit 1
}
puts "flat: PASS $mode $corner"
