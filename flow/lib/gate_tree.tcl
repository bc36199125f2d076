# clock gates ahead of the tree
# Each gate's group is split until its sinks fit in one region, every part gets a copy of the gate at the
# centre of its sinks, and a clock buffer below each copy drives the part, because the kit's drive-1 gate
# cannot drive a leaf of eight clock pins within the slew limit. The tree is then built below the buffers.

set gate_master sg13g2_slgcp_1
set gate_buffer sg13g2_buf_8
set gate_region 200.0
set gate_min_sinks 16

proc gate_sinks {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# sinks split at the median of the longer side while a part spans more than one region
proc split_sinks {sinks} {
    set xs [lmap iterm $sinks {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_xy $iterm] 1}]
    set span_x [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set span_y [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {max($span_x, $span_y) <= $::gate_region || [llength $sinks] < 2 * $::gate_min_sinks} {
        return [list $sinks]
    }
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [iterm_xy $iterm] $axis] $iterm}]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $sorted $half end] {lindex $pair 1}]
    concat [split_sinks $low] [split_sinks $high]
}

proc place_at_centre {inst sinks} {
    set xs [lmap iterm $sinks {lindex [iterm_xy $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_xy $iterm] 1}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc build_gate_tree {} {
    set block [ord::get_db_block]
    set gates [instances_of $::gate_master]
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set parts [split_sinks [gate_sinks $output]]
        set part_index 0
        foreach part $parts {
            if {$part_index == 0} {
                set copy $gate
                set net $output
            } else {
                set name "[$gate getName]_copy$part_index"
                set copy [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {CLK GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_copy$part_index"]
                [$copy findITerm GCLK] connect $net
                foreach iterm $part {
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            place_at_centre $copy $part
            set buffer [insert_buffer -buffer_cell $::gate_buffer -net [get_nets [$net getName]] \
                -buffer_name gate_clock -net_name gate_clock]
            place_at_centre [$block findInst [get_full_name $buffer]] $part
            puts "gate tree: [$copy getName] drives [llength $part] sinks"
            incr part_index
        }
    }
    global_connect
    puts "gate tree: [llength $gates] gates, $copies copies"
}

build_gate_tree
detailed_placement
