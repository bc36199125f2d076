source flow/lib/common.tcl
source flow/lib/report.tcl

open_stage $::env(ECO_START)
routing_layers
if {[file exists flow/$block/eco.tcl]} {
    source flow/$block/eco.tcl
}
set design [ord::get_db_block]
estimate_parasitics -placement
report_corners eco_start

# banned cells
# Each banned flop and gate takes its drive-2 twin, and each delay cell a buffer, with the same pins.
set twins {}
set file [open $kit_update/banned_twins.txt]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
        dict set twins {*}$line
    }
}
close $file

# cells kept out of the layout
# The banned cells, and sg13g2_a21oi_2, which the frozen flow keeps out from the clock tree on because the
# router cannot reach its A2 and Y pins apart in crowded rows.
set_dont_use [concat [dict keys $twins] sg13g2_a21oi_2]

set swapped {}
foreach inst [$design getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $twins $name]]
        dict incr swapped $name
    }
}
dict for {name count} $swapped {
    puts "eco: $count $name to [dict get $twins $name]"
}

# fill, port diodes and wires
# The wider cells move their neighbours in most rows, so every signal and clock net is routed again by the
# routing stage, which also places the port diodes anew.
set removed 0
foreach inst [$design getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match port_diode_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
set unrouted 0
foreach net [$design getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco: $removed fill cells and port diodes removed, $unrouted nets unrouted"

# legalization
# Macros and pins are fixed, so only standard cells move.
detailed_placement
check_placement

# repair on placement under the updated RC
estimate_parasitics -placement
report_corners eco_legal
repair_placed

report_placed_stage 3_cts
save_stage 3_cts
