# one level's hand-off views read back: LEF and Liberty into the timer, the netlist linked, one mode's
# constraints and the parasitics of every corner
set views $::env(VIEWS)
set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

proc view {name} {
    set path $::views/$name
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
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
if {$level eq "jdec"} {
    read_lef [view jdec_lane/jdec_lane.lef]
}

# antenna figures of the lane's pins
# A parent's antenna check reads the gate area behind each input and the diffusion at every signal pin.
if {$level eq "jdec"} {
    set lane [[ord::get_db] findMaster jdec_lane]
    if {$lane eq "NULL" || ![$lane isBlock]} {
        puts "views: FAIL the abstract holds no block jdec_lane"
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
    if {$level eq "jdec"} {
        read_liberty -corner $corner [view jdec_lane/jdec_lane_$corner.lib]
        if {[llength [get_lib_cells -quiet jdec_lane_$corner/jdec_lane]] != 1} {
            puts "views: FAIL jdec_lane_$corner.lib has no cell jdec_lane"
            exit 1
        }
    }
}

# netlist, constraints and parasitics
read_verilog [view $level/6_final.v]
link_design $level
if {$level eq "jdec"} {
    set placed [llength [get_cells -quiet -filter "ref_name == jdec_lane" u_lane*]]
    if {$placed != 4} {
        puts "views: FAIL the top netlist links $placed lanes, not 4"
        exit 1
    }
}
set ::clock_tree_built 1
read_sdc [view $level/$level.$mode.sdc]
set_propagated_clock [all_clocks]
foreach corner {slow typ fast} {
    read_spef -corner $corner [view $level/6_final_$corner.spef]
}

# figures
proc corner_worst_slack {corner delay} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths -corner $corner -path_delay $delay] {get_property $path slack}]
}

set cells [llength [get_cells *]]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach corner {slow typ fast} {
    set setup [corner_worst_slack $corner max]
    set hold [corner_worst_slack $corner min]
    puts [format "views: %s %s %s, %d cells, clocks %s, setup %.3f ns, hold %.3f ns" \
        $level $mode $corner $cells [join $clocks ,] $setup $hold]
}
puts "views: PASS $level $mode"
