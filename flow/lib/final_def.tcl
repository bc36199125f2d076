# the final database of a layout given as a DEF in the results folder: a metal-only revision's spliced DEF, or a
# parent's DEF taken over unchanged on new views of the blocks that it places
source flow/lib/common.tcl
source flow/lib/report.tcl

read_def $results/6_final.def
write_db $results/6_final.odb
write_verilog $results/6_final.v
load_parasitic_model
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
uplevel #0 [list source flow/$block/clock.tcl]

# extracted timing, each corner at its own RC
extract_corners $results 6_final
report_corners 6_final
