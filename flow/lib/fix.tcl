source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/routing.tcl

open_stage $results/5_2_route.odb
routing_layers
set design [ord::get_db_block]

# repair on extracted wires, each corner at its own RC
extract_corners $results 5_3_fix_start
report_corners 5_3_fix_start

# cells by name, with master and place
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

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
detailed_placement
check_placement

set touched {}
dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        foreach iterm [[$design findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "stage 5_3_fix: [dict size $touched] nets routed again"

route_until_clean 5_3_fix
fill_rows

save_stage 5_3_fix
extract_corners $results 5_3_fix
report_corners 5_3_fix
