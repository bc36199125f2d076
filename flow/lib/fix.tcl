source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/routing.tcl

open_stage $results/5_2_route.odb
routing_layers
set design [ord::get_db_block]

# repair on extracted wires, each corner at its own RC
extract_corners $results 5_3_fix_start
report_corners 5_3_fix_start

# setup repair on the routed wires
# Fill goes first so that resized and new cells find room, and only the nets of cells that changed or
# moved are routed again.
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}
set before [cell_states]
global_route -start_incremental
repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap

# capacitance, slew and hold on the extracted wires
# Power recovery leaves drivers close to their capacitance limit, which only the extracted wires show. Flat
# timing counts the port budgets from the mean register arrival of both levels and reads hold at the top's
# inputs up to 0.05 ns worse than the top alone, so hold is repaired to 0.1 ns here.
if {[info exists ::env(FIX_EXTRACTED)]} {
    repair_design
    repair_timing -hold -hold_margin 0.1
}

# shift mode hold on the extracted wires, to the margin that the level sets
# The route stage reads the shift constraints with ideal clocks, so hold from the zero tester budget at the
# inputs is first seen here.
if {[info exists fix_shift_hold_margin]} {
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $fix_shift_hold_margin
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}

# shift mode hold at the ports that the level names, on the extracted wires
# The tester budget at the inputs is zero, and flat timing can read a port's hold a few picoseconds from it.
# Those ports alone are asked to arrive earlier by the margin, so repair pads their paths and no others.
if {[info exists fix_shift_hold_ports]} {
    lassign $fix_shift_hold_ports pattern margin
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    set_input_delay {*}$::core_outside -min [expr {-$margin}] -add_delay [get_ports $pattern -filter "direction == input"]
    repair_timing -hold -hold_margin 0.0
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}
detailed_placement
check_placement

set touched [changed_nets $before]
unroute $touched
global_route -end_incremental
puts "stage 5_3_fix: [dict size $touched] nets routed again"

route_until_clean 5_3_fix
fill_rows

save_stage 5_3_fix
extract_corners $results 5_3_fix
report_corners 5_3_fix
