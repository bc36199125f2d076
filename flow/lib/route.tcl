source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/routing.tcl

open_stage $results/3_cts.odb
routing_layers

# port diodes
# The parent's wires end at these pins and the block's abstract carries no antenna figures, so every input
# gets a diode of its own beside the pin.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set index 0
set port_diodes {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set inst [odb::dbInst_create [ord::get_db_block] $diode port_diode_$index]
    [$inst findITerm A] connect [$bterm getNet]
    dict set port_diodes $inst $bterm
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$pin xMin] [$pin yMax]
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
global_connect
check_placement

# global route
# Metal2 and Metal3 carry most pin access, so they keep more room in hand, which shortens detailed routing.
# global_route stops with an error on any overflow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
global_route -congestion_report_file $results/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_corners 5_1_grt_routed

# repair on global routes
set_dont_use sg13g2_a21oi_2
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap

# power recovery
# Cells on paths with slack to spare are sized down, keeping 0.2 ns in hand for the extracted wires.
if {[info exists ::env(RECOVER_POWER)]} {
    repair_timing -recover_power 100 -setup_margin 0.2
}
repair_timing -hold -hold_margin 0.1

# shift mode hold
# scan_en is held by case analysis in both modes, so the scan paths and the tester's zero input budget are
# seen only under the shift constraints.
read_sdc $shift_sdc
repair_timing -hold -hold_margin 0.1
read_sdc $func_sdc
detailed_placement

# A buffer that repair puts on a port's net takes the diode with its loads, so each diode goes back to the net
# of its pin, where the abstract needs it.
set moved 0
dict for {inst bterm} $port_diodes {
    set pin [$inst findITerm A]
    if {[$pin getNet] ne [$bterm getNet]} {
        $pin disconnect
        $pin connect [$bterm getNet]
        incr moved
    }
}
puts "route: $moved port diodes back on their pins' nets"
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

estimate_parasitics -global_routing
report_stage 5_1_grt
report_corners 5_1_grt
if {[info exists memory_lead]} {
    report_memory_lead 5_1_grt slow $memory_lead
}
save_stage 5_1_grt

# detailed route and fill
route_until_clean 5_2_route
fill_rows
report_wire_length -summary
save_stage 5_2_route
