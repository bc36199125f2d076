# checks that stop the flow at global placement: unconstrained endpoints, illegal macros and unconnected
# supplies; constraints that match nothing are caught in the stage's log
set faults 0

with_output_to_variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks}
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: There (is|are) ([0-9]+)} $line -> verb count] && $count > 0} {
        puts "gate: $line"
        incr faults
    }
}

set block [ord::get_db_block]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [[$inst getBBox] getBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "gate: macro [$inst getName] is not fixed inside the die"
        incr faults
    }
    foreach other $macros {
        if {$other ne $inst && [[[$other getBBox] getBox] intersects $box]} {
            puts "gate: macros [$inst getName] and [$other getName] overlap"
            incr faults
        }
    }
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr faults
        }
    }
}

puts "gate: $faults faults"
if {$faults > 0} {
    exit 1
}
