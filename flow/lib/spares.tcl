# spare clusters for metal-only revisions
# Run after global placement and before the chains are stitched, so that the spare flops join the chains and
# the clock trees. The level sets spare_reach, spare_clocks and spare_sites, and may set spare_tie_loads and
# spare_diodes.

# cluster contents: role, master, input pins
set spare_gates {
    inv0  sg13g2_inv_2   {A}
    inv1  sg13g2_inv_2   {A}
    nand0 sg13g2_nand2_2 {A B}
    nand1 sg13g2_nand2_2 {A B}
    nor0  sg13g2_nor2_2  {A B}
    nor1  sg13g2_nor2_2  {A B}
    aoi   sg13g2_a21oi_1 {A1 A2 B1}
    oai   sg13g2_o21ai_1 {A1 A2 B1}
    mux   sg13g2_mux2_1  {A0 A1 S}
    buf   sg13g2_buf_2   {A}
}
set spare_flop_master sg13g2_sdfrbpq_2
set spare_tie_master sg13g2_tielo
set spare_diode_master sg13g2_antennanp

# the gate types by role, for the further gates of a named site's cluster
set spare_types {}
foreach {role master pins} $spare_gates {
    dict set spare_types [regsub {[0-9]+$} $role {}] [list $master $pins]
}

# Each tie net carries seven spare inputs and a diode, inside the kit's fanout limit of eight.
if {![info exists spare_tie_loads]} {
    set spare_tie_loads 7
}
if {![info exists spare_diodes]} {
    set spare_diodes 3
}

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![$master isPad] && [$master getType] eq "CORE"}
}

# the standard cells as points, for distances
proc spare_cell_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare_is_logic $inst]} {
            continue
        }
        set box [$inst getBBox]
        lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
    }
    return $points
}

proc spare_nearest {points x y} {
    set best {}
    set best_distance 1e30
    foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    list $best $best_distance
}

# the register flops of one clock and the reset net that most of them share
proc spare_domain_reset {clock} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || $reset eq "" || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        if {[scan_excluded $inst] || [scan_clock_root $inst] ne $clock} {
            continue
        }
        set net [$reset getNet]
        if {$net ne "NULL"} {
            dict incr counts [$net getName]
        }
    }
    set best ""
    set best_count 0
    dict for {name count} $counts {
        if {$count > $best_count} {
            set best $name
            set best_count $count
        }
    }
    if {$best eq ""} {
        error "spares: no register of $clock has a reset"
    }
    return [[ord::get_db_block] findNet $best]
}

proc spare_place {inst x y} {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# one cluster: the gates, the flops of the given clocks, the tie cells and the diodes, laid out in short rows
# from (x, y) on, for the legalizer to settle among the placed cells
proc spare_cluster {index x y clocks extra} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare%02d" $index]
    set row_height 3.78
    set row_width 24.0
    set cursor_x $x
    set cursor_y $y
    set inputs {}
    set created {}

    set gates $::spare_gates
    foreach role $extra {
        lappend gates $role {*}[dict get $::spare_types [regsub {[0-9]+$} $role {}]]
    }
    foreach {role master pins} $gates {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
        foreach pin $pins {
            lappend inputs [$inst findITerm $pin]
        }
        lappend created $inst
    }
    foreach clock $clocks {
        set inst [odb::dbInst_create $block [$db findMaster $::spare_flop_master] ${prefix}_flop_$clock]
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm RESET_B] connect [dict get $::spare_resets $clock]
        [$inst findITerm SCE] connect [$block findNet scan_en]
        lappend inputs [$inst findITerm D]
        lappend created $inst
    }

    # tie nets, named spareNN_lowK, each with a diode while diodes last
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_loads} {
        set cell [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${prefix}_tie$tie]
        set net [odb::dbNet_create $block ${prefix}_low$tie]
        [$cell findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend created $cell
        if {$tie < $::spare_diodes} {
            set diode [odb::dbInst_create $block [$db findMaster $::spare_diode_master] ${prefix}_diode$tie]
            [$diode findITerm A] connect $net
            lappend created $diode
        }
        incr tie
    }

    foreach inst $created {
        set width [microns [[$inst getMaster] getWidth]]
        if {$cursor_x + $width > $x + $row_width} {
            set cursor_x $x
            set cursor_y [expr {$cursor_y + $row_height}]
        }
        spare_place $inst [snap_down $cursor_x] $cursor_y
        set cursor_x [expr {$cursor_x + $width}]
    }
    return $created
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set points [spare_cell_points]

# one reset net for each clock that has spare flops
set spare_resets {}
foreach clock $spare_clocks {
    dict set spare_resets $clock [spare_domain_reset $clock]
}

# anchors: the smallest grid over the standard cells whose cells reach no farther than spare_reach from their
# centre, each point taken at the nearest cell
# The grid spans the middle 99% of the cells each way, because global placement leaves a few cells in the
# channels between blocks, which would stretch it. The reach rule below covers those.
set xs [lsort -real [lmap point $points {lindex $point 0}]]
set ys [lsort -real [lmap point $points {lindex $point 1}]]
set trim [expr {[llength $points] / 200}]
set area_x0 [lindex $xs $trim]
set area_x1 [lindex $xs end-$trim]
set area_y0 [lindex $ys $trim]
set area_y1 [lindex $ys end-$trim]
set area_width [expr {$area_x1 - $area_x0}]
set area_height [expr {$area_y1 - $area_y0}]
set grid_rows 0
set grid_columns 0
for {set rows 1} {$rows <= 20} {incr rows} {
    set half_height [expr {$area_height / (2.0 * $rows)}]
    if {$half_height >= $spare_reach} {
        continue
    }
    set columns [expr {int(ceil($area_width / (2.0 * sqrt($spare_reach ** 2 - $half_height ** 2))))}]
    if {$grid_rows == 0 || $rows * $columns < $grid_rows * $grid_columns} {
        set grid_rows $rows
        set grid_columns $columns
    }
}
set anchors {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set x [expr {$area_x0 + ($column + 0.5) * $area_width / $grid_columns}]
        set y [expr {$area_y0 + ($row + 0.5) * $area_height / $grid_rows}]
        lassign [spare_nearest $points $x $y] point
        lappend anchors [list [lindex $point 0] [lindex $point 1] [lindex $spare_clocks 0] grid]
    }
}
set grid_count [llength $anchors]

# clusters where late changes land: at the middle of the named logic, with the clocks given
foreach site $spare_sites {
    lassign $site pattern clocks extra
    set sx 0.0
    set sy 0.0
    set count 0
    foreach point $points {
        if {[string match $pattern [[lindex $point 2] getName]]} {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cell matches $pattern"
    }
    lassign [spare_nearest $points [expr {$sx / $count}] [expr {$sy / $count}]] point
    lappend anchors [list [lindex $point 0] [lindex $point 1] $clocks $pattern $extra]
}

# more clusters at the farthest cells until every cell is within reach
# Repair puts a buffer at each signal pin of the block later on, so the pins count as cells here. Cells that
# global placement left beyond reach of the grid's area lie in channels between blocks, and legalization takes
# them into the rows of the logic, so they do not count. The final targets check every cell.
set reach_points {}
foreach point $points {
    lassign $point px py
    if {$px > $area_x0 - $spare_reach && $px < $area_x1 + $spare_reach &&
        $py > $area_y0 - $spare_reach && $py < $area_y1 + $spare_reach} {
        lappend reach_points $point
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
        lappend reach_points [list [microns $x] [microns $y] $bterm]
    }
}
while {1} {
    set farthest {}
    set farthest_distance 0.0
    foreach point $reach_points {
        lassign $point px py
        set nearest 1e30
        foreach anchor $anchors {
            set distance [expr {hypot([lindex $anchor 0] - $px, [lindex $anchor 1] - $py)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest $point
        }
    }
    if {$farthest_distance <= $spare_reach} {
        break
    }
    lappend anchors [list [lindex $farthest 0] [lindex $farthest 1] [lindex $spare_clocks 0] reach]
}

# the clusters, with their gates kept from removal and resizing
set spare_cells {}
set index 0
set map [open $results/spares.txt w]
puts $map "cluster x y clocks placed_for"
foreach anchor $anchors {
    lassign $anchor x y clocks reason extra
    set x [snap_down [expr {max($core_x0, min($x, $core_x1 - 30.0))}]]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]
    set cells [spare_cluster $index $x $y $clocks $extra]
    foreach inst $cells {
        if {![string match *_flop_* [$inst getName]]} {
            lappend spare_cells [$inst getName]
        }
    }
    puts $map [format "spare%02d %.2f %.2f %s %s" $index $x $y [join $clocks ,] $reason]
    incr index
}
close $map
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets spare*_low*]
global_connect
puts "spares: grid of $grid_rows by $grid_columns over [format "%.0f x %.0f" $area_width $area_height] um"
puts "spares: $index clusters ($grid_count on the grid, [expr {$index - $grid_count}] at named logic or for reach),\
    [llength [get_cells spare*]] cells, farthest cell [format %.1f $farthest_distance] um from a cluster"
