source flow/lib/common.tcl
source flow/lib/report.tcl

# the spliced layout, saved as the stage's database and netlist
read_def $results/6_final.def
write_db $results/6_final.odb
write_verilog $results/6_final.v
load_parasitic_model
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
uplevel #0 [list source flow/$block/clock.tcl]
set design [ord::get_db_block]

# extracted timing, each corner at its own RC
extract_corners $results 6_final
report_corners 6_final

set report [open $results/metal_eco.rpt w]

# changed nets and their routed lengths
set file [open $results/metal_eco_nets.txt]
set changed [split [string trim [read $file]] "\n"]
close $file
foreach name $changed {
    set net [$design findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
    puts $report [format "net %s length %.1f um pins %d" $name $length [llength [$net getITerms]]]
}

# spare cells in use: gates with an input off the tie cells, and flops whose data is no longer tied low
proc tied {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}
set used {}
foreach inst [$design getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match spare* [$inst getName]] || $master in {sg13g2_tielo sg13g2_antennanp}} {
        continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        set inputs [list [$inst findITerm D]]
    } else {
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    if {[llength [lmap iterm $inputs {expr {[tied $iterm] ? [continue] : 1}}]] > 0} {
        lappend used $inst
    }
}
foreach inst $used {
    lassign [$inst getLocation] x y
    puts $report [format "cell %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# setup and hold of the new paths: through the spare cells' outputs and the rewired pins of other cells
set metal_eco_connects {}
source $::env(METAL_ECO_EDITS)
set points {}
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend points [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
foreach connection $metal_eco_connects {
    lassign $connection name pin
    if {![string match spare* $name]} {
        lappend points $name/$pin
    }
}

proc report_new_paths {mode points report} {
    foreach point $points {
        set pin [get_pins $point]
        foreach corner {slow fast} {
            foreach check {max min} {
                set worst ""
                foreach path [find_timing_paths -path_delay $check -through $pin -scene $corner -group_path_count 20] {
                    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                        set worst $path
                    }
                }
                set kind [dict get {max setup min hold} $check]
                if {$worst eq ""} {
                    puts $report "timing $mode $point $corner $kind: no path"
                    continue
                }
                puts $report [format "timing %s %s %s %s %.3f from %s to %s" $mode $point $corner $kind \
                    [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
                    [get_full_name [get_property $worst endpoint]]]
            }
        }
    }
}
report_new_paths func $points $report
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
report_new_paths shift $points $report

# antennas on the changed nets, by the router's checker
set violations 0
foreach name $changed {
    incr violations [check_antennas -net $name]
}
puts $report "antenna violations on the changed nets: $violations"
close $report

set file [open $results/metal_eco.rpt]
foreach line [split [string trim [read $file]] "\n"] {
    puts "eco: $line"
}
close $file
