# power at the workload by group and by unit, from a sign-off power run's activity and parasitics
# The run folder holds the typical views, the exported layout, the typical parasitics and the activity of
# every pin that sign-off computed its figure with, so the total here must equal its power_mw.

set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set goal [expr {[info exists ::env(POWER_GOAL)] ? $::env(POWER_GOAL) : ""}]
set supply 1.2

# views, layout, parasitics and activity of the run
set file [open $run/power/power.tcl]
set script [read $file]
close $file
if {![regexp {set ::so::libs (\[list [^\n]*\])} $script -> libs_command]} {
    error "power_groups: no library list in $run/power/power.tcl"
}
suppress_message STA 1212
foreach lib [subst $libs_command] {
    read_liberty $lib
}
read_db $run/layout/final.odb
set spef [glob $run/parasitics/typ*.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc unit_of {name} {
    if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return "own"
}

puts "power: [clock format [clock seconds] -format %T] clock network"
# clock network: from the clock ports through buffers, inverters and gates to the register clock pins
set clock_insts [dict create]
set seen [dict create]
set gate_of [dict create]
set queue {}
foreach port {core_clk ctrl_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
        lappend queue [list [$bterm getNet] "free"]
    }
}
while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    dict set gate_of [$net getName] $gate
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} {
            continue
        }
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)} $master]} {
            continue
        }
        dict set clock_insts [$inst getName] 1
        set below $gate
        if {[regexp {slgcp|lgcp} $master]} {
            regsub {(\.u_cell)?(_copy[0-9]+)?$} [$inst getName] {} below
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] $below]
            }
        }
    }
}

puts "power: [clock format [clock seconds] -format %T] the switching that each"
# the switching that each register's clock pin draws from its clock net
set registers {}
set capacitance_of [dict create]
set clock_pin_watts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(s?dfr|dll)} $master]} {
        continue
    }
    lappend registers $inst
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GATE_N]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set port [[$iterm getMTerm] getName]
    set pin [sta::find_pin [$inst getName]/$port]
    if {![dict exists $capacitance_of $master/$port]} {
        dict set capacitance_of $master/$port [get_property [get_lib_pins */$master/$port] capacitance]
    }
    set density [lindex [get_property $pin activity] 0]
    set watts [expr {0.5 * [dict get $capacitance_of $master/$port] * 1e-12 * $supply * $supply * $density}]
    dict set clock_pin_watts [$inst getName] $watts
}

puts "power: [clock format [clock seconds] -format %T] every instance at"
# every instance at the workload's activity
set power [dict create]
foreach inst [$block getInsts] {
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
        continue
    }
    dict set power [$inst getName] [sta::instance_power $sta_inst $scene]
}

puts "power: [clock format [clock seconds] -format %T] the registers again"
# the registers again with only their clock pins toggling: their internal power is then the clock's alone
# Every activity is read before the first is set, because each read after a change propagates them again.
set quiet {}
foreach inst $registers {
    foreach iterm [$inst getITerms] {
        set port [[$iterm getMTerm] getName]
        if {$port in {CLK GATE_N} || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [sta::find_pin [$inst getName]/$port]
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_only [dict create]
foreach inst $registers {
    dict set clock_only [$inst getName] [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0]
}

puts "power: [clock format [clock seconds] -format %T] groups"
# each register with the gate it sits behind, for a comparison register by register with another build
set file [open [file rootname $out].registers.tsv w]
puts $file "register\tgate\ttotal_w"
foreach inst $registers {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GATE_N]
    }
    set gate "none"
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [dict exists $gate_of [[$iterm getNet] getName]]} {
        set gate [dict get $gate_of [[$iterm getNet] getName]]
    }
    set name [$inst getName]
    puts $file "$name\t$gate\t[lindex [dict get $power $name] 3]"
}
close $file

# groups
set groups {"clock tree buffers and wires" "register clock pins" "register data" "logic" "leakage"}
set table [dict create]
proc add {unit group watts} {
    global table
    dict set table $unit $group [expr {([dict exists $table $unit $group] ? [dict get $table $unit $group] : 0.0) + $watts}]
}
set total 0.0
dict for {name figures} $power {
    lassign $figures internal switching leakage watts
    set total [expr {$total + $watts}]
    set master [[[$block findInst $name] getMaster] getName]
    if {[[[$block findInst $name] getMaster] isBlock]} {
        add $name "macro" $watts
        continue
    }
    add [unit_of $name] "leakage" $leakage
    set dynamic [expr {$internal + $switching}]
    if {[dict exists $clock_insts $name]} {
        add "clock tree" "clock tree buffers and wires" $dynamic
    } elseif {[dict exists $clock_pin_watts $name] || [regexp {^sg13g2_(s?dfr|dll)} $master]} {
        set clock_internal [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : 0.0}]
        set pin_watts [expr {[dict exists $clock_pin_watts $name] ? [dict get $clock_pin_watts $name] : 0.0}]
        add [unit_of $name] "register clock pins" [expr {$clock_internal + $pin_watts}]
        add "clock tree" "clock tree buffers and wires" [expr {-$pin_watts}]
        add [unit_of $name] "register data" [expr {$dynamic - $clock_internal}]
    } else {
        add [unit_of $name] "logic" $dynamic
    }
}

# table: units in rows, groups in columns, in mW
set columns [concat $groups {"macro"}]
set file [open $out w]
puts $file [join [concat {"unit"} $columns {"total"}] "\t"]
set sums [dict create]
foreach unit [lsort [dict keys $table]] {
    set row [list $unit]
    set unit_total 0.0
    foreach column $columns {
        set watts [expr {[dict exists $table $unit $column] ? [dict get $table $unit $column] : 0.0}]
        lappend row [format %.3f [expr {$watts * 1e3}]]
        set unit_total [expr {$unit_total + $watts}]
        dict set sums $column [expr {([dict exists $sums $column] ? [dict get $sums $column] : 0.0) + $watts}]
    }
    lappend row [format %.3f [expr {$unit_total * 1e3}]]
    puts $file [join $row "\t"]
}
set row [list "total"]
foreach column $columns {
    lappend row [format %.3f [expr {[dict get $sums $column] * 1e3}]]
}
lappend row [format %.3f [expr {$total * 1e3}]]
puts $file [join $row "\t"]
close $file

puts "power: total [format %.3f [expr {$total * 1e3}]] mW over [dict size $power] instances"
foreach column $columns {
    puts "power: [format %-30s $column] [format %8.3f [expr {[dict get $sums $column] * 1e3}]] mW"
}
if {$goal ne ""} {
    puts "power: goal $goal mW, [format %+.3f [expr {$total * 1e3 - $goal}]] mW to go"
}
