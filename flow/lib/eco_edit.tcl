# shared by the stages of a functional ECO

# a stage database under the top's own rules and the updated kit's do-not-use list, with sg13g2_a21oi_2 kept
# out as in the kit-update ECO
proc open_eco_stage {path} {
    open_stage $path
    routing_layers
    if {[file exists flow/$::block/eco.tcl]} {
        uplevel #0 [list source flow/$::block/eco.tcl]
    }
    set file [open $::kit_update/banned_cells.txt]
    set banned [lmap line [split [string trim [read $file]] "\n"] {string trim $line}]
    close $file
    set_dont_use [concat $banned sg13g2_a21oi_2]
}

# fill comes out first so that new and larger cells find free sites
proc remove_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
        }
    }
}

# placement of the cells that are new or changed since the states given, every other cell held
proc place_held {states} {
    set design [ord::get_db_block]
    set held {}
    foreach inst [$design getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
                && [dict get $states $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
