# timing paths by class
# A class is a name, a start pattern, an end pattern and a clock pattern (launch>capture), matched in order
# on full names, with ports written as port:NAME. Each class reports its worst path and its failing
# endpoints, so that every stage names the paths that a speed grade is judged by.

proc path_point {pin} {
    set name [get_full_name $pin]
    expr {[string first / $name] < 0 ? "port:$name" : $name}
}

proc path_class {classes start end clocks} {
    foreach class $classes {
        lassign $class name from to between
        if {[string match $from $start] && [string match $to $end] && [string match $between $clocks]} {
            return $name
        }
    }
    return other
}

proc clock_name {clock} {
    expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

proc report_path_classes {stage classes delay {scene ""}} {
    set find [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    if {$scene ne ""} {
        lappend find -scene $scene
    }
    set label [expr {$delay eq "max" ? "setup" : "hold"}]
    set names [lsort -unique [lmap class $classes {lindex $class 0}]]
    set order {}
    foreach class $classes {
        if {[lindex $class 0] ni $order} {
            lappend order [lindex $class 0]
        }
    }
    lappend order other
    foreach name $order {
        dict set worst $name ""
        dict set failing $name {}
        dict set timed $name {}
    }

    foreach path [find_timing_paths {*}$find] {
        set start [path_point [get_property $path startpoint]]
        set end [path_point [get_property $path endpoint]]
        set clocks "[clock_name [get_property $path startpoint_clock]]>[clock_name [get_property $path endpoint_clock]]"
        set slack [get_property $path slack]
        set name [path_class $classes $start $end $clocks]
        dict lappend timed $name $end
        if {$slack < 0} {
            dict lappend failing $name $end
        }
        set current [dict get $worst $name]
        if {$current eq "" || $slack < [lindex $current 0]} {
            dict set worst $name [list $slack $start $end]
        }
    }

    foreach name $order {
        set current [dict get $worst $name]
        if {$current eq ""} {
            puts [format "stage %s: %s class '%s' has no paths" $stage $label $name]
            continue
        }
        lassign $current slack start end
        puts [format "stage %s: %s class '%s' worst %.3f ns, %d of %d endpoints failing, from %s to %s" \
            $stage $label $name $slack [llength [lsort -unique [dict get $failing $name]]] \
            [llength [lsort -unique [dict get $timed $name]]] $start $end]
    }
}
