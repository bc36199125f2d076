# the spliced layout, saved as the stage's database and netlist, and timed at every corner
source flow/lib/final_def.tcl
set design [ord::get_db_block]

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

# Changed nets that no spare diode protects get the checker's own ratios, layer by layer against the
# required ratio, at the pin where the ratio comes closest to it.
proc diode_on {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in {sg13g2_antennanp sg13g2_tielo}} {
            return 1
        }
    }
    return 0
}
foreach name $changed {
    set net [$design findNet $name]
    if {[diode_on $net]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        puts $report "antenna $name without diode: no wire"
        continue
    }
    set file $results/metal_eco_antenna_[string map {/ _ . _ \[ _ \] _} $name].txt
    tee -quiet -file $file [list check_antennas -net $name -verbose]
    set worst {}
    set pin ""
    set layer ""
    set cumulative ""
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
            set cumulative ""
            continue
        }
        if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> value]} {
            set cumulative $value
            continue
        }
        if {$cumulative ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> limit]} {
            if {$limit > 0 && (![dict exists $worst $layer] || $cumulative / $limit > [lindex [dict get $worst $layer] 0])} {
                dict set worst $layer [list [expr {$cumulative / $limit}] $cumulative $limit $pin]
            }
            set cumulative ""
        }
    }
    close $channel
    if {[dict size $worst] == 0} {
        error "metal eco: no cumulative ratio read for $name from $file"
    }
    dict for {layer figures} $worst {
        lassign $figures share value limit pin
        puts $report [format "antenna %s without diode %s cumulative %.2f limit %.2f (%.1f%%) at %s" \
            $name $layer $value $limit [expr {100.0 * $share}] $pin]
    }
}
close $report

# spare inventory that the revision leaves: free cells by type, free diodes, and cells that held wiring closed
set file [open $::env(METAL_ECO_SPARES)]
set clusters [lrange [split [string trim [read $file]] "\n"] 1 end]
close $file
set closed {}
if {[file exists $results/metal_eco_blocked.txt]} {
    set file [open $results/metal_eco_blocked.txt]
    set closed [split [string trim [read $file]] "\n"]
    close $file
}
set types {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2}
set free [dict create]
foreach inst [$design getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare\d+)_} $name -> cluster] || $name in $closed} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_antennanp"} {
        if {[tied [$inst findITerm A]]} {
            dict lappend free $cluster diode
        }
        continue
    }
    if {$master eq "sg13g2_tielo" || $inst in $used} {
        continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        dict lappend free $cluster [string range $name [string length ${cluster}_] end]
    } else {
        dict lappend free $cluster $master
    }
}
set inventory [open $results/spare_inventory.txt w]
puts $inventory "# generated by flow/lib/metal_eco_finish.tcl from the revision's database"
puts $inventory [join [concat cluster x y [lmap type $types {string range $type 7 end}] flops diodes closed] "\t"]
set totals [dict create]
foreach line $clusters {
    lassign $line cluster x y
    set cells [expr {[dict exists $free $cluster] ? [dict get $free $cluster] : {}}]
    set row [list $cluster $x $y]
    foreach type [concat $types diode] {
        dict incr totals $type [llength [lsearch -all -exact $cells $type]]
    }
    foreach type $types {
        lappend row [llength [lsearch -all -exact $cells $type]]
    }
    set flops [lsort [lsearch -all -inline -glob $cells flop_*]]
    dict incr totals flop [llength $flops]
    lappend row [expr {[llength $flops] ? [join $flops ,] : "-"}]
    lappend row [llength [lsearch -all -exact $cells diode]]
    set shut [lsearch -all -inline -glob $closed ${cluster}_*]
    lappend row [expr {[llength $shut] ? [join $shut ,] : "-"}]
    puts $inventory [join $row "\t"]
}
close $inventory
puts "eco: spare inventory of [llength $clusters] clusters, [join [lmap {type count} $totals {list [string map {sg13g2_ ""} $type] $count}] {, }] free,\
    [llength $closed] closed by held wiring"

set file [open $results/metal_eco.rpt]
foreach line [split [string trim [read $file]] "\n"] {
    puts "eco: $line"
}
close $file
