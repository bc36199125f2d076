source flow/lib/common.tcl
source flow/lib/scan.tcl

read_db $results/1_floorplan.odb
read_sdc $func_sdc
load_parasitic_model
routing_layers
if {[file exists flow/$block/clock.tcl]} {
    source flow/$block/clock.tcl
}
if {[info procs clock_estimate] ne ""} {
    clock_estimate
}

# placement
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# spare clusters of a base for metal-only revisions
if {[info exists spare_reach]} {
    source flow/lib/spares.tcl
}

# chains by place
source flow/$block/scan_chains.tcl
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
    source flow/lib/gate.tcl
    save_stage 2_1_global

    # a copy without the scan outputs, which the RTL does not drive, for the equivalence check
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog $results/2_1_global.equiv.v
    exit
}

# masters that the router needs a free site beside, where the level names them
if {[info exists padded_masters]} {
    set_placement_padding -masters $padded_masters -left 1 -right 1
}

estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

report_stage 2_place
if {[info exists path_classes]} {
    report_path_classes 2_place $path_classes max slow
}
save_stage 2_place
