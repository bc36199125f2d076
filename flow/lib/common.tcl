# shared by every stage: kit views, corners, parasitics and the block's own settings

set block $::env(BLOCK)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $results

set_thread_count $::env(THREADS)

# module names: those of the full block, or a derivative's with its suffix
set design_suffix [expr {[info exists ::env(DESIGN_SUFFIX)] ? $::env(DESIGN_SUFFIX) : ""}]
set design $block$design_suffix
set lane_design jdec_lane$design_suffix

source flow/$block/setup.tcl
set shift_sdc [string map {.func. .shift.} $func_sdc]

# a speed grade's own constraints and settings
if {[info exists ::env(SPEED_GRADE)]} {
    source flow/$block/$::env(SPEED_GRADE).tcl
    source flow/lib/path_classes.tcl
}

# kit views: the installed kit, or the updated one that an ECO runs on
if {[info exists ::env(KIT_UPDATE)]} {
    set kit_update $::env(KIT_UPDATE)
    set cell_libs $kit_update/lib
    set rc_script $kit_update/setRC.tcl
    set rcx_rules $kit_update/rcx_patterns_nom.rules
} else {
    set cell_libs $kit/sg13g2_stdcell/lib
    set rc_script $platform/setRC.tcl
    set rcx_rules $platform/rcx_patterns.rules
}

# a level's own layer capacitance, fitted to its extraction, in place of the kit's
if {[info exists layer_rc_script]} {
    set rc_script $layer_rc_script
}

# technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach view $block_lefs {
    read_lef $view
}

# corners
# The memories have no -40 C view, so the fast corner takes their -55 C one.
set corner_cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_memories {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_libs/sg13g2_stdcell_[dict get $corner_cells $corner].lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_[dict get $corner_memories $corner].lib
    }
}
foreach {corner view} $block_libs {
    if {$corner in $corners} {
        read_liberty -corner $corner $view
    }
}

source flow/lib/rc_corners.tcl

# layer RC: the nominal figures, then each loaded corner's with its capacitance scaled
proc load_parasitic_model {} {
    source $::rc_script
    set file [open $::rc_script]
    set lines [split [read $file] "\n"]
    close $file
    foreach corner $::corners {
        set scale [dict get $::rc_corner_scale $corner]
        foreach line $lines {
            if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command head capacitance tail]} {
                $command -corner $corner {*}$head -capacitance [expr {$capacitance * $scale}] {*}$tail
            }
        }
    }
}

# extracted parasitics at every corner
# One extraction with the nominal rules gives NAME.spef. Each corner's copy carries its capacitance scale in
# the SPEF's capacitance unit, as sign-off's do, and the loaded corners read their own. The database and
# its DEF must be written first, because extraction drops the router's patches.
proc extract_corners {folder name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $folder/$name.spef
    dict for {corner scale} $::rc_corner_scale {
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $folder/$name.spef > $folder/${name}_$corner.spef
        if {[exec grep -c "^\\*C_UNIT $scale PF\$" $folder/${name}_$corner.spef] != 1} {
            error "extract_corners: no capacitance unit in $folder/$name.spef"
        }
    }
    foreach corner $::corners {
        read_spef -corner $corner $folder/${name}_$corner.spef
    }
}

proc routing_layers {} {
    set_routing_layers -signal Metal1-$::top_signal_layer -clock Metal1-$::top_signal_layer
}

# a stage database with the clock tree built, under the functional constraints with propagated clocks
# The block's clock file is read at global level, where the stage scripts look for its procs and settings.
proc open_stage {path} {
    read_db $path
    load_parasitic_model
    set ::clock_tree_built 1
    read_sdc $::func_sdc
    set_propagated_clock [all_clocks]
    if {[file exists flow/$::block/clock.tcl]} {
        uplevel #0 [list source flow/$::block/clock.tcl]
    }
}

# repair on placement
# Hold is padded to 0.1 ns because the memories' hold figures leave little to spare at the fast corner.
proc repair_placed {} {
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    check_placement
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
    write_verilog $::results/$name.v
}

proc report_stage {name} {
    set report $::results/$name.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
    report_checks -path_delay min -group_path_count 3 >> $report
    report_tns >> $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "stage $name: wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# the one macro instance whose name matches
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "find_macro: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# ports of a bus or scalar in bit order
proc port_names {pattern} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        expr {[string match $pattern $name] ? $name : [continue]}
    }]
    lsort -dictionary $names
}

# pins in a row along the south or north edge, from x on at a fixed pitch; returns the next free x
proc place_pin_row {names edge x pitch layer} {
    set y [expr {$edge eq "south" ? 0.0 : $::die_height}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

# pins in a column along the west or east edge, from y on at a fixed pitch; returns the next free y
proc place_pin_column {names edge y pitch layer} {
    set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

# a coordinate on the site grid, never past the given value
proc snap_down {value} {
    expr {floor($value / 0.48 + 1e-6) * 0.48}
}

# instances of a master, in name order
proc instances_of {master} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
    }]
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
