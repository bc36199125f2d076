# memory clock lead window of a placed lane, from its slacks at the placement estimate of the lead
# Hold at a memory input gains what the lead gains and setup loses it; at a memory output it is the other way
# round. Each slack is read with the estimate's lead and moved to the lead at which it reaches zero.
source flow/lib/common.tcl

read_db $results/2_place.odb
read_sdc $func_sdc
load_parasitic_model
source flow/$block/clock.tcl
clock_estimate
estimate_parasitics -placement
set estimate_lead 1.2
set candidates {0.9 1.0 1.05 1.1 1.15 1.2 1.3}

proc memory_pins {memory direction} {
    get_pins -of_objects $memory -filter "direction == $direction && name !~ *_CLK && name !~ *BIST* && name !~ *DLY"
}

# the slack of every pin, worst path each
proc pin_slacks {pins delay corner} {
    set slacks {}
    foreach path [find_timing_paths -to $pins -path_delay $delay -scene $corner -group_path_count 100000 -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    return $slacks
}

proc from_slacks {pins delay corner} {
    set slacks {}
    foreach path [find_timing_paths -from $pins -path_delay $delay -scene $corner -group_path_count 100000 -endpoint_path_count 1] {
        lappend slacks [get_property $path slack]
    }
    return $slacks
}

set hold_low 0.0
set setup_low 0.0
set setup_high 100.0
foreach corner {slow fast} {
    foreach memory [get_cells -filter "is_memory" *] {
        set name [get_full_name $memory]
        set inputs [memory_pins $memory input]
        set outputs [memory_pins $memory output]

        # hold into the inputs: the lead below which each pin needs buffers
        set hold [lsort -real [pin_slacks $inputs min $corner]]
        set counts [lmap lead $candidates {
            set below [expr {$estimate_lead - $lead}]
            llength [lmap slack $hold {expr {$slack < $below ? 1 : [continue]}}]
        }]
        set need [expr {$estimate_lead - [lindex $hold 0]}]
        set hold_low [expr {max($hold_low, $need)}]
        puts [format "lead %s %s: hold into %d inputs worst %.3f ns, zero at a lead of %.3f ns, pins short at %s ns: %s" \
            $corner $name [llength $hold] [lindex $hold 0] $need $candidates $counts]

        # setup at both sides
        set into [lsort -real [pin_slacks $inputs max $corner]]
        set out [lsort -real [from_slacks $outputs max $corner]]
        if {[llength $into] > 0} {
            set setup_high [expr {min($setup_high, $estimate_lead + [lindex $into 0])}]
            puts [format "lead %s %s: setup into the inputs worst %.3f ns, zero at a lead of %.3f ns" $corner $name \
                [lindex $into 0] [expr {$estimate_lead + [lindex $into 0]}]]
        }
        if {[llength $out] > 0} {
            set setup_low [expr {max($setup_low, $estimate_lead - [lindex $out 0])}]
            puts [format "lead %s %s: setup from the outputs worst %.3f ns, zero at a lead of %.3f ns" $corner $name \
                [lindex $out 0] [expr {$estimate_lead - [lindex $out 0]}]]
        }
    }
}
puts [format "lead window: hold needs %.3f ns, the memory outputs %.3f ns, the memory inputs allow %.3f ns" \
    $hold_low $setup_low $setup_high]
