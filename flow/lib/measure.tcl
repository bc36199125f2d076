# a routed level timed under a speed grade's constraints, on sign-off's parasitics, by path class
# One corner a session, so that no corner's delays leak into another's.
set block $::env(BLOCK)
set results $::env(RESULTS)
set corner $::env(MEASURE_CORNER)
set out $::env(MEASURE_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir [file dirname $out]
set_thread_count $::env(THREADS)
set design $block
set lane_design jdec_lane
source flow/$block/setup.tcl
source flow/$block/$::env(SPEED_GRADE).tcl
source flow/lib/path_classes.tcl

# cells of the updated kit, the memories and the lane's view
# The memories have no -40 C view, so the fast corner takes their -55 C one.
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(KIT_UPDATE)/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $sram_macros {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
if {[info exists ::env(MEASURE_LANE_VIEWS)]} {
    read_liberty $::env(MEASURE_LANE_VIEWS)/jdec_lane_$corner.lib
}
read_verilog $::env(MEASURE_NETLIST)
link_design $block
read_spef $::env(MEASURE_SPEF)

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "fast" ? "min" : "max"}]
report_path_classes measure_$corner $path_classes $delay
report_checks -path_delay $delay -group_path_count 10 -format full_clock_expanded > $out
