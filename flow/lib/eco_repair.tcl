source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/routing.tcl
source flow/lib/eco_edit.tcl

open_eco_stage $results/5_2_route.odb
set design [ord::get_db_block]

# repair on extracted wires, each corner at its own RC
extract_corners $results 5_3_fix_start
report_stage 5_3_fix_start
report_corners 5_3_fix_start

remove_fill
set before [cell_states]
global_route -start_incremental

# Repair adds and sizes cells only. It takes out no buffer, sizes no cell down, moves no cell and leaves the
# clock tree as built, so that every start cell stays where it is. An ECO whose start met timing with room
# asks for the design rules alone (ECO_REPAIR = design), which only the nets that it loaded can break.
repair_design
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "design"} {
    repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning \
        -skip_size_down -skip_cell_moves -skip_placing_again -skip_last_gasp
    repair_timing -hold -hold_margin 0.1 -skip_size_down
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin 0.1 -skip_size_down
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}
place_held $before

set touched [changed_nets $before]
unroute $touched
global_route -end_incremental
puts "stage 5_3_fix: [dict size $touched] nets routed again"

route_until_clean 5_3_fix
fill_rows

save_stage 5_3_fix
extract_corners $results 5_3_fix
report_corners 5_3_fix
