# a level's own abstract read back for a parent: the LEF as a block, and a Liberty cell of each corner with the
# same signal pins
set views $::env(VIEWS)
set level $::env(VIEW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc view {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "views: FAIL $path is missing or empty"
        exit 1
    }
    return $path
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef [view $views/$level/$level.lef]
set block [[ord::get_db] findMaster $level]
if {$block eq "NULL" || ![$block isBlock]} {
    puts "views: FAIL $views/$level/$level.lef holds no block $level"
    exit 1
}
set lef_pins [lsort [lmap mterm [$block getMTerms] {
    expr {[$mterm getSigType] in {SIGNAL CLOCK} ? [$mterm getName] : [continue]}
}]]
puts [format "views: %s abstract %.2f x %.2f um, %d signal pins" $level [expr {[$block getWidth] / 1000.0}] \
    [expr {[$block getHeight] / 1000.0}] [llength $lef_pins]]

# each corner's cell, in a library of its own name
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_liberty -corner $corner [view $views/$level/${level}_$corner.lib]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cell] != 1} {
        puts "views: FAIL ${level}_$corner.lib has no cell $level"
        exit 1
    }
    set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
        expr {[get_property $pin direction] in {input output bidirect} ? [get_name $pin] : [continue]}
    }]]
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    if {[llength $only_lef] || [llength $only_lib]} {
        puts "views: FAIL $level $corner pins only in the LEF: [lrange $only_lef 0 9], only in the Liberty: [lrange $only_lib 0 9]"
        exit 1
    }
    puts "views: $level $corner Liberty cell with the LEF's [llength $lib_pins] pins"
}
puts "views: PASS $level abstract"
