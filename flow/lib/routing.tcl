# the router's violations, counted in its own report
proc route_in_detail {report} {
    file delete -force $report
    detailed_route -output_drc $report -verbose 1
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# cells by name, with master and place
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# signal nets of the cells that are new, or changed since the states given
proc changed_nets {before} {
    set nets {}
    dict for {name state} [cell_states] {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    return $nets
}

# wires taken off these nets, for the global router's incremental pass to route them again
proc unroute {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# room at the router's markers
# A marker that a further call leaves standing lies where more pins meet than Metal1 has tracks. The
# standard cells beside it get two sites of padding on each side and are legalized. The nets of every cell
# that moved, and the nets that the marker names, are routed again.
proc clear_markers {report} {
    set design [ord::get_db_block]
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
    set crowded {}
    set nets {}
    foreach {all sources left bottom right top} $markers {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && [set net [$design findNet $name]] ne "NULL"} {
                dict set nets $name $net
            }
        }
        foreach inst [$design getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            lassign [inst_box $inst] x1 y1 x2 y2
            if {$x2 >= $left - 1.0 && $x1 <= $right + 1.0 && $y2 >= $bottom - 1.0 && $y1 <= $top + 1.0} {
                dict set crowded [$inst getName] 1
            }
        }
    }
    set count [expr {[llength $markers] / 6}]
    if {[dict size $crowded] == 0} {
        error "clear_markers: no cell beside $count markers"
    }

    set before [cell_states]
    global_route -start_incremental
    set names [lmap name [dict keys $crowded] {string map {[ \\[ ] \\] * \\* ? \\?} $name}]
    set_placement_padding -instances [get_cells $names] -left 2 -right 2
    detailed_placement
    check_placement
    set nets [dict merge $nets [changed_nets $before]]
    unroute $nets
    global_route -end_incremental
    puts "routing: [dict size $crowded] cells padded at $count markers, [dict size $nets] nets routed again"
}

# antennas that only OpenROAD's checker sees
# The router's check misses some Metal2 pieces into macro pins, which OpenROAD's checker counts. The routed
# layout is therefore also checked by OpenROAD from its DEF, and each pin that it finds over a ratio gets a
# diode beside it, whose net is routed again. Returns the number of diodes added.
proc repair_unseen_antennas {stage} {
    set design [ord::get_db_block]
    set def $::results/${stage}_antenna.def
    set report $::results/${stage}_antenna_check.rpt
    write_def $def
    set lefs [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef]
    foreach macro $::sram_macros {
        lappend lefs $::kit/sg13g2_sram/lef/$macro.lef
    }
    lappend lefs {*}$::block_lefs
    file delete -force $report
    if {[catch {exec env ANTENNA_LEFS=$lefs ANTENNA_DEF=$def ANTENNA_REPORT=$report \
            openroad -no_init -no_splash -exit flow/lib/antenna_nets.tcl > $::results/${stage}_antenna_check.log 2>@1} message]} {
        error "repair_unseen_antennas: the check did not run: $message"
    }
    if {![file exists $report]} {
        error "repair_unseen_antennas: no report from the check"
    }

    # violated pins, from the report's blocks of net, pin and layer
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set pins {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }

    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set nets {}
    dict for {pin name} $pins {
        set slash [string last / $pin]
        set inst [$design findInst [string range $pin 0 [expr {$slash - 1}]]]
        set net [$design findNet $name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "repair_unseen_antennas: $pin on $name is not in the design"
        }
        set box [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getBBox]
        set cell [odb::dbInst_create $design $diode unseen_antenna_[dict size $nets]_[$net getId]]
        [$cell findITerm A] connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        dict set nets $name $net
    }
    if {[dict size $nets] == 0} {
        return 0
    }
    global_route -start_incremental
    detailed_placement
    check_placement
    global_connect
    unroute $nets
    global_route -end_incremental
    puts "routing: [dict size $pins] pins over an antenna ratio in the second check, [dict size $nets] diodes added"
    return [dict size $nets]
}

# detailed routing until clean
# A further call of the router goes on from the standing wires, and a repair of antennas on detailed
# routes needs one too, so both repeat until the route is clean, for three rounds at most, and a few more
# where the second antenna check still adds diodes. Markers that stand after a further call are given room
# first.
proc route_until_clean {stage} {
    set violations [route_in_detail $::results/${stage}_drc.rpt]
    set round 0
    while {1} {
        set antennas [check_antennas -report_file $::results/${stage}_antennas.rpt]
        puts "stage $stage: round $round, $violations router violations, $antennas antenna violations"
        set unseen 0
        if {$antennas == 0 && $violations == 0} {
            set unseen [repair_unseen_antennas $stage]
            if {$unseen == 0} {
                break
            }
        }
        if {($round >= 3 && $unseen == 0) || $round == 6} {
            break
        }
        if {$antennas > 0} {
            repair_antennas sg13g2_antennanp -ratio_margin 10
            check_placement
        } elseif {$unseen == 0 && $round > 0} {
            clear_markers $::results/${stage}_drc.rpt
        }
        set violations [route_in_detail $::results/${stage}_drc.rpt]
        incr round
    }
    if {$antennas > 0 || $violations > 0 || $unseen > 0} {
        error "route not clean: $violations router violations, $antennas antenna violations, $unseen diodes unrouted"
    }
}

# fill
# Plain fill cells only, because decap cells break the kit's M1.b rule.
proc fill_rows {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}
