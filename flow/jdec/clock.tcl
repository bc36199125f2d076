# lane clock lead
# The lanes' views put their registers 1.73 ns behind the clock pin at the slow corner. The tree builder
# reads that insertion delay from the views and feeds the lane pins early by about as much. Until the tree
# is built the pins carry the lead as an ideal latency.
proc lane_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name == $::lane_design" *] -filter "name == core_clk"
}

proc clock_estimate {} {
    set_clock_latency -1.73 [lane_clock_pins]
    if {[info exists ::bank_lead_target]} {
        set_clock_latency -$::bank_lead_target [get_pins -of_objects [bank_cells] -filter "name == A_CLK"]
    }
}

# bank clock lead, where the speed grade sets one
# The banks leave the register tree and hang on a branch of their own from the root, one buffer per bank
# below a common driver. That branch alone puts the banks about 1.7 ns ahead of the registers, so drive-1
# buffers, about 0.1 ns each, are added at its head until the lead comes down to the target.
proc bank_cells {} {
    get_cells -filter "ref_name =~ RM_IHPSG13_1P_512x64*" *
}

proc bank_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
            lappend pins [$inst findITerm A_CLK]
        }
    }
    return $pins
}

proc clock_tree_prepare {} {
    if {![info exists ::bank_lead_target]} {
        return
    }
    foreach iterm [bank_clock_pins] {
        $iterm disconnect
    }
}

proc bank_lead {} {
    lassign [clock_means] core control
    set least ""
    foreach pin [get_pins -of_objects [bank_cells] -filter "name == A_CLK"] {
        set lead [expr {$core - [clock_pin_latency $pin slow]}]
        set least [expr {$least eq "" ? $lead : min($least, $lead)}]
    }
    return $least
}

proc bank_branch {} {
    set block [ord::get_db_block]
    set root [[$block findBTerm core_clk] getNet]
    set bank_pins {}
    foreach iterm [bank_clock_pins] {
        $iterm connect $root
        lappend bank_pins "[[$iterm getInst] getName]/A_CLK"
    }
    set head [insert_buffer -buffer_cell sg13g2_buf_16 -net core_clk -load_pins [get_pins $bank_pins] \
        -buffer_name bank_clock -net_name bank_clock]
    foreach pin $bank_pins {
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] -buffer_name bank_clock_leaf \
            -net_name bank_clock_leaf
    }

    set stages 0
    set lead [bank_lead]
    puts [format "clock: bank branch alone leads by %.3f ns at the slow corner" $lead]
    while {$lead > $::bank_lead_target + 0.05 && $stages < 30} {
        set head [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins "[get_full_name $head]/A"] \
            -buffer_name bank_clock_delay -net_name bank_clock_delay]
        incr stages
        set lead [bank_lead]
    }
    puts [format "clock: %d delay stages on the bank branch, bank lead %.3f ns at the slow corner" $stages $lead]
}

# bridge balance
# The two trees are built apart, and ctrl_clk reaches its registers some 0.6 ns before core_clk at the slow
# corner. Buffers at the ctrl_clk port close the gap, so that the bridge's crossings see only the trees'
# own skew.
proc clock_means {} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    list [mean_clock_arrival core_clk slow] [mean_clock_arrival ctrl_clk slow]
}

proc balance_bridge {} {
    set ::bridge_delay_stages 0
    lassign [clock_means] core control
    puts [format "clock: slow core_clk registers at %.3f ns, ctrl_clk registers at %.3f ns" $core $control]
    while {$core - $control > 0.07 && $::bridge_delay_stages < 12} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net ctrl_clk -buffer_name ctrl_clock_delay -net_name ctrl_clock_delay
        incr ::bridge_delay_stages
        lassign [clock_means] core control
    }
    puts [format "clock: %d delay stages on ctrl_clk, now at %.3f ns against %.3f ns" $::bridge_delay_stages $control $core]
}

# lane pin diodes
# A lane's pins are on Metal4, so a top gate that a lane drives reaches the lane's output driver only once
# Metal4 is made, and the wires below have no discharge path until then. Every gate that a lane drives, and
# every lane input, gets a diode beside it before global routing. The diodes at lane inputs stand in front
# of the lane's own port diodes, which its abstract counts, and add margin only.
proc add_diode {net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] lane_diode_$::lane_diodes]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::lane_diodes
}

proc lane_pin_diodes {} {
    set ::lane_diodes 0
    set row_height [dbu 3.78]
    foreach lane [instances_of $::lane_design] {
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set pin [$iterm getBBox]
                set y [expr {[$lane getOrient] eq "MX" ? [$pin yMax] : [$pin yMin] - $row_height}]
                add_diode $net [$pin xMin] $y
                continue
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$inst ne $lane && [$load isInputSignal] && ![[$inst getMaster] isBlock]} {
                    lassign [$inst getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
    puts "clock: $::lane_diodes diodes at lane pins and the gates they drive"
}

# reset pin hold in shift mode
# In shift mode the reset pins are tester inputs with no hold budget, and ctrl_rst_n reaches the first stage
# of its synchronizer 0.11 ns short of hold at the slow corner. The functional constraints cut hold from
# both pins, and that cut stays in force while hold is repaired under the shift constraints, so each first
# stage gets six buffers here, or as many as the speed grade sets. Four were enough for the top's own
# budgets, but timed flat, where the port budgets count from the lanes' earlier registers too, they left the
# fast corner 0.011 ns short. Setup repair would take the buffers out again, since it sees only the
# functional bound on the pins, so they are kept as they are.
proc reset_capture_delay {} {
    set stages [expr {[info exists ::reset_capture_stages] ? $::reset_capture_stages : 6}]
    foreach pin [get_pins -of_objects [get_cells u_reset.u_*_sync.capture_n*] -filter "name == D"] {
        for {set stage 0} {$stage < $stages} {incr stage} {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name reset_hold -net_name reset_hold
        }
    }
    if {[info exists ::reset_bypass_stages]} {
        foreach pin [get_pins u_reset.u_*_sync.u_bypass/A1] {
            for {set stage 0} {$stage < $::reset_bypass_stages} {incr stage} {
                insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name reset_hold -net_name reset_hold
            }
        }
    }
    set_dont_touch [get_cells reset_hold*]
}

proc clock_tree_finish {} {
    if {[info exists ::bank_lead_target]} {
        bank_branch
    }
    balance_bridge
    lane_pin_diodes
    reset_capture_delay
}

# cell padding
# The router leaves Metal1 spacing markers where a pin or rail tab of sg13g2_a22oi_1 or sg13g2_nand2b_1
# lies within 0.18 um of the cell's edge, where a tie cell meets a bank's obstruction, and at the rail
# beside a pin of sg13g2_nor2_2 in the crowded link channel. A free site on each side keeps their
# neighbours apart in every legalization from placement on.
set_placement_padding -masters {sg13g2_a22oi_1 sg13g2_nand2b_1 sg13g2_nor2_2 sg13g2_tiehi sg13g2_tielo} -left 1 -right 1

# bank input drivers
# Hold repair at global route once turned the buffer that drives a bank data pin over 360 um into a delay
# cell, which gave the pin a 0.85 ns edge. Buffers that drive bank pins keep their size, and hold is padded
# ahead of them.
set bank_drivers {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend bank_drivers $cell
        }
    }
}
if {[llength $bank_drivers] > 0} {
    set_dont_touch $bank_drivers
}
