# one level's hand-off views read back: LEF and Liberty into the timer, the netlist linked, one mode's
# constraints and the parasitics of every corner
set views $::env(VIEWS)
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)

# module names: those of the full block, or a derivative's with its suffix
set design_suffix [expr {[info exists ::env(DESIGN_SUFFIX)] ? $::env(DESIGN_SUFFIX) : ""}]
set lane_design jdec_lane$design_suffix
set top_design jdec$design_suffix
set lane_views [expr {[info exists ::env(VIEW_LANE)] ? $::env(VIEW_LANE) : "$views/$lane_design"}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

proc view {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "views: FAIL $path is missing or empty"
        exit 1
    }
    return $path
}

# technology, cells, memories and the lane's abstract
set memories {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
if {$level eq $top_design} {
    read_lef [view $lane_views/$lane_design.lef]
}

# antenna figures of the lane's pins
# A parent's antenna check reads the gate area behind each input and the diffusion at every signal pin.
if {$level eq $top_design} {
    set lane [[ord::get_db] findMaster $lane_design]
    if {$lane eq "NULL" || ![$lane isBlock]} {
        puts "views: FAIL the abstract holds no block $lane_design"
        exit 1
    }
    set pins 0
    set missing {}
    foreach mterm [$lane getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        incr pins
        set model [$mterm getDefaultAntennaModel]
        set gate [expr {$model eq "NULL" ? {} : [$model getGateArea]}]
        if {[$mterm getDiffArea] eq {} || ([$mterm getIoType] eq "INPUT" && $gate eq {})} {
            lappend missing [$mterm getName]
        }
    }
    puts [format "views: lane abstract %.2f x %.2f um, %d signal pins, %d without antenna figures" \
        [expr {[$lane getWidth] / 1000.0}] [expr {[$lane getHeight] / 1000.0}] $pins [llength $missing]]
    if {$pins == 0 || [llength $missing] > 0} {
        puts "views: FAIL pins without antenna figures: $missing"
        exit 1
    }
}

# Liberty of every corner
# The memories have no -40 C view, so the fast corner takes their -55 C one.
set corner_cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_memories {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_libs [expr {[info exists ::env(KIT_UPDATE)] ? "$::env(KIT_UPDATE)/lib" : "$kit/sg13g2_stdcell/lib"}]
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_liberty -corner $corner $cell_libs/sg13g2_stdcell_[dict get $corner_cells $corner].lib
    foreach memory $memories {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_[dict get $corner_memories $corner].lib
    }
    if {$level eq $top_design} {
        read_liberty -corner $corner [view $lane_views/${lane_design}_$corner.lib]
        if {[llength [get_lib_cells -quiet ${lane_design}_$corner/$lane_design]] != 1} {
            puts "views: FAIL ${lane_design}_$corner.lib has no cell $lane_design"
            exit 1
        }
    }
}

# netlist, parasitics and constraints
read_verilog [view $views/$level/6_final.v]
link_design $level
if {$level eq $top_design} {
    set placed [llength [get_cells -quiet -filter "ref_name == $lane_design" u_lane*]]
    if {$placed != 4} {
        puts "views: FAIL the top netlist links $placed lanes, not 4"
        exit 1
    }
}
foreach corner {slow typ fast} {
    read_spef -corner $corner [view $views/$level/6_final_$corner.spef]
}

# The parasitics come first, as in sign-off, so that the helper of the project's own constraints measures
# arrivals on the wires. A hand-off SDC must stand alone, so it may source nothing.
set ::clock_tree_built 1
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
    set constraints [view $::env(VIEW_CONSTRAINTS)]
    set label "$constraints with the helper"
    read_sdc $constraints
} else {
    set constraints [view $views/$level/$level.$mode.sdc]
    set label $constraints
    rename source ::views_source
    proc source {args} {
        error "source $args: a hand-off SDC must source nothing"
    }
    read_sdc $constraints
    rename source {}
    rename ::views_source source
}
set_propagated_clock [all_clocks]

# worst slacks of all paths and of the paths from or to a port, where the hand-off SDC's references act
proc corner_worst_slack {corner delay args} {
    set slacks [lmap path [find_timing_paths -corner $corner -path_delay $delay {*}$args] {get_property $path slack}]
    format %.4f [tcl::mathfunc::min {*}$slacks]
}

set cells [llength [get_cells *]]
set clocks [join [lsort [lmap clock [all_clocks] {get_name $clock}]] ,]
set checks {setup hold {port setup} {port hold}}
set slacks {}
foreach corner {slow typ fast} {
    foreach {check delay} {setup max hold min} {
        dict set slacks $corner $check [corner_worst_slack $corner $delay]
        set inputs [corner_worst_slack $corner $delay -from [all_inputs -no_clocks]]
        set outputs [corner_worst_slack $corner $delay -to [all_outputs]]
        dict set slacks $corner "port $check" [format %.4f [expr {min($inputs, $outputs)}]]
    }
    set figures [lmap check $checks {string cat $check " " [dict get $slacks $corner $check] " ns"}]
    puts "views: $level $mode $corner, $cells cells, clocks $clocks, [join $figures {, }]"
}

# the same slacks as with the project's own constraints, from that session's log
if {[info exists ::env(VIEW_AGAINST)]} {
    set tolerance $::env(VIEW_TOLERANCE)
    set file [open [view $::env(VIEW_AGAINST)]]
    set against [read $file]
    close $file
    set largest 0.0
    foreach corner {slow typ fast} {
        set pattern "views: $level $mode $corner, (\\d+) cells, clocks (\\S+), "
        append pattern [join [lmap check $checks {string cat $check { (\S+) ns}}] {, }]
        set found [regexp -inline -line $pattern $against]
        if {![llength $found]} {
            puts "views: FAIL $::env(VIEW_AGAINST) gives no slacks of $level $mode $corner"
            exit 1
        }
        lassign $found -> other_cells other_clocks
        if {$other_cells != $cells || $other_clocks ne $clocks} {
            puts "views: FAIL $level $mode $corner has $cells cells and clocks $clocks,\
                $::env(VIEW_AGAINST) $other_cells and $other_clocks"
            exit 1
        }
        foreach check $checks reference [lrange $found 3 end] {
            set slack [dict get $slacks $corner $check]
            set gap [expr {($slack - $reference) * 1000}]
            puts [format "compare: %s %s %s %s %s ns, %s ns with the project's constraints, %+.1f ps" \
                $level $mode $corner $check $slack $reference $gap]
            set largest [expr {max($largest, abs($gap))}]
        }
    }
    puts [format "views: %s %s slacks within %.1f ps of those with the project's constraints (tolerance %.1f ps)" \
        $level $mode $largest [expr {$tolerance * 1000}]]
    if {$largest > $tolerance * 1000 + 1e-6} {
        puts "views: FAIL $level $mode, $label"
        exit 1
    }
}
puts "views: PASS $level $mode, $label"
