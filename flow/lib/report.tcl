# setup and hold at each corner, in ns
proc report_corners {name} {
    foreach corner {slow fast} {
        set scene [sta::find_corner $corner]
        set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        puts [format "stage %s: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
            $name $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
    report_gating $name
    if {[info exists ::path_classes]} {
        report_path_classes $name $::path_classes max slow
        report_path_classes $name $::path_classes min fast
    }
}

# worst setup and hold of the clock gates' enables, with the path's start
proc report_gating {name} {
    set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp*" *] -filter "name == GATE"]
    if {[llength $pins] == 0} {
        return
    }
    foreach {corner check} {slow max fast min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $check -to $pins -scene $corner] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        puts [format "stage %s: %s gating %s %.3f from %s to %s" $name $corner [dict get {max setup min hold} $check] \
            [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
}

# midway between the early and the late rising arrival of the clock at a pin
proc clock_pin_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set clock [get_name [lindex [all_clocks] 0]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# memory clock lead: the mean register latency less each memory clock pin's latency
proc report_memory_lead {name corner {range {}}} {
    set registers [mean_clock_arrival [lindex [all_clocks] 0] $corner]
    set memories [get_cells -filter "is_memory" *]
    set least ""
    set most ""
    foreach pin [get_pins -of_objects $memories -filter "name =~ *_CLK"] {
        if {[string match *BIST* [get_name $pin]]} {
            continue
        }
        set lead [expr {$registers - [clock_pin_latency $pin $corner]}]
        puts [format "stage %s: %s lead %.3f ns at %s" $name $corner $lead [get_full_name $pin]]
        set least [expr {$least eq "" ? $lead : min($least, $lead)}]
        set most [expr {$most eq "" ? $lead : max($most, $lead)}]
    }
    puts [format "stage %s: %s registers at %.3f ns, memory lead %.3f to %.3f ns" $name $corner $registers $least $most]
    if {[llength $range] == 0} {
        return
    }
    lassign $range low high
    if {$least < $low || $most > $high} {
        error [format "memory lead %.3f to %.3f ns is outside %.2f to %.2f ns" $least $most $low $high]
    }
}

# timing of a placed stage on estimated wires, with the memory lead where the block has one
proc report_placed_stage {name} {
    estimate_parasitics -placement
    report_clock_skew
    report_stage $name
    report_corners $name
    if {[info exists ::memory_lead]} {
        report_memory_lead $name slow $::memory_lead
        report_memory_lead $name fast
    }
}
