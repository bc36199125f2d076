source flow/lib/common.tcl
source flow/lib/routing.tcl

# the base's routed layout, read from its DEF
read_def $::env(METAL_ECO_BASE)
set design [ord::get_db_block]
routing_layers

# clock nets of the base: every net from a clock port through buffers and clock gates to the sinks
read_sdc $func_sdc
set clock_nets {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue [$design findNet [get_name $source]]
    }
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm Q] ne "NULL"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# the planned connections; every net that gains or loses a pin is routed again
set metal_eco_connects {}
source $::env(METAL_ECO_EDITS)
set changed {}
set left {}
foreach connection $metal_eco_connects {
    lassign $connection name pin net_name
    set inst [$design findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no cell $name in the base"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        dict lappend left [$old getName] $inst
        $iterm disconnect
    }
    set net [$design findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $design $net_name]
    }
    $iterm connect $net
    dict set changed $net_name 1
}
foreach name [dict keys $changed] {
    if {[dict exists $clock_nets $name]} {
        error "metal eco: the clock net $name would change"
    }
}
puts "eco: [llength $metal_eco_connects] pins connected, [dict size $changed] nets changed, none of\
    [dict size $clock_nets] clock nets"

# Every other net is held: its wires become special wires, which both routers take as fixed shapes, and the
# net is special until the route is done.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$design getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] nets held"

# route the changed nets alone
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15
global_route -congestion_report_file $results/metal_eco_congestion.rpt
set violations [route_in_detail $results/metal_eco_drc.rpt]
puts "eco: $violations router violations"

# Where the held wiring leaves no way into a spare cell, the cell is listed for the plan to pass over: each
# spare cell within 2 um of a marker, and those that left a spare tie net that a marker names.
if {$violations > 0} {
    set file [open $results/metal_eco_drc.rpt]
    set text [read $file]
    close $file
    set spares {}
    foreach connection $metal_eco_connects {
        set inst [$design findInst [lindex $connection 0]]
        if {[string match spare* [$inst getName]]} {
            dict set spares [$inst getName] $inst
        }
    }
    set blocked {}
    foreach {all sources left_x bottom right top} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
        dict for {name inst} $spares {
            lassign [inst_box $inst] x1 y1 x2 y2
            if {$x2 >= $left_x - 2.0 && $x1 <= $right + 2.0 && $y2 >= $bottom - 2.0 && $y1 <= $top + 2.0} {
                dict set blocked $name 1
            }
        }
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> net_name] && [dict exists $left $net_name]} {
                foreach inst [dict get $left $net_name] {
                    if {[string match spare* [$inst getName]]} {
                        dict set blocked [$inst getName] 1
                    }
                }
            }
        }
    }
    set file [open $results/metal_eco_blocked.txt a]
    foreach name [dict keys $blocked] {
        puts $file $name
    }
    close $file
    error "metal eco: $violations router violations, at the spare cells [dict keys $blocked]"
}

# The held nets go back to plain nets without wires, so that the DEF carries the changed nets' wiring alone.
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $results/metal_eco_routed.def
set file [open $results/metal_eco_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file
