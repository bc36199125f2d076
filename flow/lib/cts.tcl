source flow/lib/common.tcl
source flow/lib/report.tcl

read_db $results/2_place.odb
read_sdc $func_sdc
load_parasitic_model
routing_layers
if {[file exists flow/$block/clock.tcl]} {
    source flow/$block/clock.tcl
}

# stray scan outputs
# The RTL ties the scan outputs low, and stitching moves each port onto its chain, so the old net keeps the
# port's name behind a dead cone of ties and buffers. Both go, because sign-off joins nets to ports by name
# and would take the stray net for a second driver.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_net $input
        }
    }
}

set design [ord::get_db_block]
foreach bterm [$design getBTerms] {
    set stray [$design findNet [$bterm getName]]
    if {$stray ne "NULL" && $stray ne [$bterm getNet]} {
        remove_dead_net $stray
    }
}

# cells kept out of the layout
# The router leaves Metal1 spacing markers between the A2 and Y pins of sg13g2_a21oi_2 that neither padding
# nor further calls clear, so its instances take the drive-1 cell and no repair brings it back.
set_dont_use sg13g2_a21oi_2
foreach inst [get_cells -quiet -filter "ref_name == sg13g2_a21oi_2" *] {
    replace_cell $inst sg13g2_a21oi_1
}

# port buffers
# Inputs held by case analysis (scan_en) are passed over by buffer_ports and get their buffer by hand.
buffer_ports -inputs -outputs
foreach port [get_ports [all_inputs -no_clocks]] {
    set net [get_nets -of_objects $port]
    if {[llength [get_pins -of_objects $net]] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name port_buffer -net_name port_buffer
    }
}

# clock tree
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most.
if {[info procs clock_tree_prepare] ne ""} {
    clock_tree_prepare
}
if {[info exists ::env(GATE_TREE)]} {
    source flow/lib/gate_tree.tcl
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8
if {[info procs clock_tree_finish] ne ""} {
    clock_tree_finish
}
detailed_placement
report_cts

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 3_cts_tree
if {[info exists memory_lead]} {
    report_memory_lead 3_cts_tree slow $memory_lead
}

# repair
repair_placed

report_placed_stage 3_cts
save_stage 3_cts
