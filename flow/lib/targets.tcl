# floorplan and scan targets, held against a placed database and the flow's settings
source flow/lib/common.tcl
source flow/lib/scan.tcl

read_db $::env(TARGETS_DB)
set block_db [ord::get_db_block]
set faults 0

proc fault {text} {
    puts "targets: FAIL $text"
    incr ::faults
}

proc pass {text} {
    puts "targets: ok $text"
}

# utilization of the core by cells and macros
set core_area [expr {[microns [[$block_db getCoreArea] dx]] * [microns [[$block_db getCoreArea] dy]]}]
set used 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set final_stage [string match *6_final* $::env(TARGETS_DB)]
if {$final_stage} {
    pass [format "utilization %.3f after the tree, repair and routing" $utilization]
} elseif {[info exists target_utilization]} {
    lassign $target_utilization low high
    if {$utilization < $low || $utilization > $high} {
        fault [format "utilization %.3f outside %.3f to %.3f" $utilization $low $high]
    } else {
        pass [format "utilization %.3f" $utilization]
    }
}

# hold buffers against the area of the logic cells
# Repair names its hold buffers hold*, and delay cells serve only hold.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dly* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set hold_share [expr {$hold_area / $cell_area}]
if {$hold_share >= 0.10} {
    fault [format "hold buffers take %.1f%% of the cell area (%d cells)" [expr {100 * $hold_share}] $hold_count]
} else {
    pass [format "hold buffers %.2f%% of the cell area (%d cells, %.0f of %.0f um2)" [expr {100 * $hold_share}] $hold_count $hold_area $cell_area]
}

# kit update: no banned cell is left
if {[info exists kit_update]} {
    set file [open $kit_update/banned_cells.txt]
    set banned [split [string trim [read $file]] "\n"]
    close $file
    set left 0
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] getName] in $banned} {
            incr left
        }
    }
    if {$left > 0} {
        fault "$left instances of banned cells"
    } else {
        pass "no instance of the [llength $banned] banned cells"
    }
}

# macros where the frozen layout has them
if {[info exists ::env(TARGETS_FROZEN_DEF)]} {
    set macros {}
    foreach inst [$block_db getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] $inst
        }
    }
    set found {}
    set file [open $::env(TARGETS_FROZEN_DEF)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]
            && [dict exists $macros $name]} {
            set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90} $orient]
            dict set found $name [list $x $y $orient]
        }
    }
    close $file
    dict for {name inst} $macros {
        lassign [$inst getLocation] x y
        if {![dict exists $found $name]} {
            fault "$name is not in the frozen layout"
        } elseif {[list $x $y [$inst getOrient]] ne [dict get $found $name]} {
            fault "$name at $x $y [$inst getOrient], frozen at [dict get $found $name]"
        } else {
            pass "$name where the frozen layout has it"
        }
    }
}

# outline shape and the channels between hardened blocks
set die_box [$block_db getDieArea]
if {[info exists target_aspect]} {
    set aspect [expr {double([$die_box dx]) / [$die_box dy]}]
    if {abs($aspect / $target_aspect - 1.0) > 0.02} {
        fault [format "aspect %.3f, not within 2%% of %.3f" $aspect $target_aspect]
    } else {
        pass [format "aspect %.3f" $aspect]
    }
}
if {[info exists target_channel]} {
    set blocks [instances_of $target_channel_master]
    foreach a $blocks {
        foreach b $blocks {
            lassign [inst_box $a] ax0 ay0 ax1 ay1
            lassign [inst_box $b] bx0 by0 bx1 by1
            if {$a ne $b && abs($ay0 - $by0) < 1.0 && $bx0 > $ax1} {
                set gap [expr {$bx0 - $ax1}]
                if {$gap > $target_channel + 0.01} {
                    fault [format "channel of %.2f um between [$a getName] and [$b getName]" $gap]
                } else {
                    pass [format "channel of %.2f um between [$a getName] and [$b getName]" $gap]
                }
            }
        }
    }
}

# macro orientation
dict for {pattern orient} $target_orientation {
    set inst [find_macro $pattern]
    if {[$inst getOrient] ne $orient} {
        fault "[$inst getName] is [$inst getOrient], not $orient"
    } else {
        pass "[$inst getName] $orient"
    }
}

# keep-outs along the memories' pin edges
foreach inst [lmap inst [$block_db getInsts] {expr {[string match RM_IHPSG13_* [[$inst getMaster] getName]] ? $inst : [continue]}}] {
    lassign [inst_box $inst] x0 y0 x1 y1
    if {[$inst getOrient] eq "MX"} {
        set strip [list $y1 [expr {$y1 + $pin_channel}]]
    } else {
        set strip [list [expr {$y0 - $pin_channel}] $y0]
    }
    set covered 0
    foreach blockage [$block_db getBlockages] {
        set box [$blockage getBBox]
        if {[microns [$box xMin]] <= $x0 && [microns [$box xMax]] >= $x1 &&
            [microns [$box yMin]] <= [lindex $strip 0] + 0.01 && [microns [$box yMax]] >= [lindex $strip 1] - 0.01} {
            set covered 1
        }
    }
    if {!$covered} {
        fault "no $pin_channel um keep-out along the pin edge of [$inst getName]"
    } else {
        pass "keep-out along [$inst getName]"
    }
}

# pin sides
set die [$block_db getDieArea]
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side ""
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    set wanted ""
    dict for {pattern edge} $target_pin_sides {
        if {$wanted eq "" && [string match $pattern $name]} {
            set wanted $edge
        }
    }
    if {$side ne $wanted} {
        fault "pin $name on the '$side' edge, not $wanted"
    }
}
pass "pin sides checked"

# routing and supply layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block_db getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer $target_supply_layer] getRoutingLevel]} {
                fault "supply shape on [$layer getName] above $target_supply_layer"
                break
            }
        }
    }
}
foreach bterm [$block_db getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $target_supply_layer : $top_signal_layer}]
            if {[$layer getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
                fault "pin [$bterm getName] on [$layer getName] above $limit"
            }
        }
    }
}
pass "layers checked"

# scan chains: walk each from its scan-in port to its scan-out port
# the output of a buffer, delay cell or inverter that repair put on a chain, else nothing
proc chain_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]} {
        return [$inst findITerm X]
    }
    if {[string match sg13g2_inv_* $master]} {
        return [$inst findITerm Y]
    }
    return ""
}

# the next scan input on a net, through buffers, delay cells and inverters that repair put on the chain
proc chain_next {net depth} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match "scan_in*" $pin])} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set output [chain_repeater [$iterm getInst]]
        if {[$iterm isInputSignal] && $output ne ""} {
            set found [chain_next [$output getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# the port at the end of a chain, through buffers
proc chain_ports {net depth} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set output [chain_repeater [$iterm getInst]]
            if {[$iterm isInputSignal] && $output ne ""} {
                lappend ports {*}[chain_ports [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $ports
}

# walk each chain from its scan-in port to its scan-out port
proc chain_walk {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set cells {}
    set clocks {}
    while {[set next [chain_next $net 24]] ne ""} {
        set inst [$next getInst]
        lappend cells [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            set out [$inst findITerm [string map {scan_in scan_out} [[$next getMTerm] getName]]]
        } else {
            set out [$inst findITerm Q]
            dict set clocks [scan_clock_root $inst] 1
        }
        set net [$out getNet]
        if {$net eq "NULL" || [llength $cells] > 100000} {
            break
        }
    }
    list $cells [dict keys $clocks] [chain_ports $net 24]
}

set lengths {}
for {set index 0} {$index < $target_chains} {incr index} {
    lassign [chain_walk $index] cells clocks ends
    if {"scan_out\[$index\]" ni $ends} {
        fault "chain $index does not end at scan_out\[$index\]"
    }
    if {[llength $clocks] > 1} {
        fault "chain $index mixes clocks $clocks"
    }
    foreach name $cells {
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                fault "chain $index passes through excluded flop $name"
            }
        }
    }
    lappend lengths [llength $cells]
}
pass "chains of $lengths cells"

# spare clusters of a base: complete, kept, tied, in the chains, and within reach of every cell
if {[info exists spare_reach]} {
    set clusters {}
    set types {}
    foreach inst [$block_db getInsts] {
        if {![regexp {^(spare[0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
            continue
        }
        dict lappend clusters $cluster $inst
        dict incr types [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && ![string match flop_* $role] && ![string match tie* $role]} {
                if {$net ne "NULL"} {
                    fault "spare [$inst getName] output $pin is connected"
                }
            } elseif {[$iterm isInputSignal] && ![string match flop_* $role]} {
                if {$net eq "NULL" || ![string match spare*_low* [$net getName]]} {
                    fault "spare [$inst getName] input $pin is not on a tie net"
                }
            }
        }
        if {[string match flop_* $role]} {
            set clock [string range $role 5 end]
            if {[scan_clock_root $inst] ne $clock} {
                fault "spare [$inst getName] is not clocked from $clock"
            }
            if {![string match spare*_low* [[[$inst findITerm D] getNet] getName]]} {
                fault "spare [$inst getName] data input is not tied"
            }
            set scan_input [[$inst findITerm SCD] getNet]
            if {$scan_input eq "NULL" || [string match spare*_low* [$scan_input getName]]} {
                fault "spare [$inst getName] is not in a chain"
            }
        } elseif {![string match tie* $role] && ![$inst isDoNotTouch]} {
            fault "spare [$inst getName] is not kept from repair"
        }
    }
    set centres {}
    dict for {cluster cells} $clusters {
        set roles [lmap inst $cells {string range [$inst getName] [string length $cluster]+1 end}]
        foreach role {inv0 inv1 nand0 nand1 nor0 nor1 aoi oai mux buf flop_core_clk diode0 diode1 diode2} {
            if {$role ni $roles} {
                fault "spare cluster $cluster lacks $role"
            }
        }
        set sx 0.0
        set sy 0.0
        foreach inst $cells {
            lassign [inst_box $inst] x0 y0 x1 y1
            set sx [expr {$sx + ($x0 + $x1) / 2}]
            set sy [expr {$sy + ($y0 + $y1) / 2}]
        }
        lappend centres [list [expr {$sx / [llength $cells]}] [expr {$sy / [llength $cells]}]]
    }
    set farthest 0.0
    set farthest_cell ""
    foreach inst [$block_db getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare* [$inst getName]]} {
            continue
        }
        lassign [inst_box $inst] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set nearest 1e30
        foreach centre $centres {
            set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
        }
    }
    set counts [join [lmap {master count} [lsort -stride 2 -index 0 $types] {list $master $count}] ", "]
    pass "[dict size $clusters] spare clusters: $counts"
    if {$farthest > $spare_target} {
        fault [format "cell %s is %.1f um from the nearest spare cluster, beyond %.0f um" $farthest_cell $farthest $spare_target]
    } else {
        pass [format "every cell within %.1f um of a spare cluster (farthest %s)" $farthest $farthest_cell]
    }
}

puts "targets: $faults faults"
if {$faults > 0} {
    exit 1
}
