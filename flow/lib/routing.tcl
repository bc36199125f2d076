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

# detailed routing until clean
# A further call of the router goes on from the standing wires, and a repair of antennas on detailed
# routes needs one too, so both repeat until the route is clean, for three rounds at most.
proc route_until_clean {stage} {
    set violations [route_in_detail $::results/${stage}_drc.rpt]
    set round 0
    while {1} {
        set antennas [check_antennas -report_file $::results/${stage}_antennas.rpt]
        puts "stage $stage: round $round, $violations router violations, $antennas antenna violations"
        if {($antennas == 0 && $violations == 0) || $round == 3} {
            break
        }
        if {$antennas > 0} {
            repair_antennas sg13g2_antennanp -ratio_margin 10
            check_placement
        }
        set violations [route_in_detail $::results/${stage}_drc.rpt]
        incr round
    }
    if {$antennas > 0 || $violations > 0} {
        error "route not clean: $violations router violations, $antennas antenna violations"
    }
}

# fill
# Plain fill cells only, because decap cells break the kit's M1.b rule.
proc fill_rows {} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
}
