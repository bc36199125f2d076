source flow/lib/common.tcl
source flow/lib/report.tcl
source flow/lib/routing.tcl
source flow/lib/eco_edit.tcl

open_eco_stage $::env(ECO_START)
set design [ord::get_db_block]

# the edits planned from the resynthesized netlist
set eco_cells {}
set eco_connects {}
set eco_reconnects {}
set eco_scan {}
source $::env(ECO_EDITS)
puts "eco: [llength $eco_cells] new cells, [llength $eco_reconnects] register inputs taken over, [llength $eco_scan] scan registers"

remove_fill
set before [cell_states]
global_route -start_incremental

proc eco_net {target} {
    set design [ord::get_db_block]
    lassign $target kind name pin open_name
    switch $kind {
        new {
            set net [$design findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $design $name]
            }
        }
        start {
            set net [$design findNet $name]
            if {$net eq "NULL"} {
                error "eco: no net $name in the start database"
            }
        }
        open {
            set iterm [[$design findInst $name] findITerm $pin]
            set net [odb::dbNet_create $design $open_name]
            $iterm connect $net
        }
        default {
            error "eco: unknown target $target"
        }
    }
    return $net
}

# new cells at their planned places, rounded to the site grid
set row_height 3.78
lassign [core_box] core_x core_y
foreach cell $eco_cells {
    lassign $cell name master x y
    if {[$design findInst $name] ne "NULL"} {
        error "eco: $name is already in the database"
    }
    set inst [odb::dbInst_create $design [[ord::get_db] findMaster $master] $name]
    set x [expr {$core_x + [snap_down [expr {max(0.0, $x - $core_x)}]]}]
    set y [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

foreach connection $eco_connects {
    lassign $connection name pin target
    [[$design findInst $name] findITerm $pin] connect [eco_net $target]
}

# changed registers take their data from the new cones
set released {}
foreach connection $eco_reconnects {
    lassign $connection name pin target
    set iterm [[$design findInst $name] findITerm $pin]
    lappend released [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $target]
}

# scan: a new register goes ahead of a register of a core_clk chain
foreach item $eco_scan {
    lassign $item name successor
    set inst [$design findInst $name]
    set next [[$design findInst $successor] findITerm SCD]
    set chain [$next getNet]
    [$inst findITerm SCD] connect $chain
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $design ${name}_scan]
        [$inst findITerm Q] connect $output
    }
    $next disconnect
    $next connect $output
}
global_connect

# dead gates of the old cones
# A gate whose outputs reach nothing any more goes, and the nets that fed it are looked at in turn.
set removed {}
set fed {}
foreach net $released {
    dict set fed [$net getName] 1
}
set queue $released
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    set outputs [llength [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
    if {[$master isBlock] || [$driver isDoNotTouch] || [$master isSequential] || $outputs != 1} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset fed [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        dict set fed [$input getName] 1
        if {[lsearch -exact $queue $input] < 0} {
            lappend queue $input
        }
    }
}
set file [open $results/eco_removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file
puts "eco: [llength $removed] dead gates removed"

place_held $before

# Timing is repaired on the routed ECO, with extracted wires, because estimates of the start's routed nets
# read worse than its extraction and would set repair to work on them.

# routing of the nets of new, changed and moved cells
# Nets that lost a load to the sweep or a changed register keep no dangling wire.
set touched [changed_nets $before]
foreach name [dict keys $fed] {
    set net [$design findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
unroute $touched
global_route -end_incremental
puts "eco: [dict size $touched] nets routed again"

route_until_clean 5_2_route
fill_rows
report_wire_length -summary
save_stage 5_2_route
