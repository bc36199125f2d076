# shared by the stages of a functional ECO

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
