# memory clock lead
# The tree feeds every memory clock pin from its first level, so the pins lead the register sinks by about
# 1.2 ns. Until the tree is built the memories' clock pins carry that lead as an ideal latency.
proc clock_estimate {} {
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    set_clock_latency -1.2 [get_pins -of_objects $memories -filter "name =~ *_CLK"]
}

if {![info exists memory_lead]} {
    set memory_lead {1.0 1.5}
}

proc memory_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# the memories stay off the net while the register tree is built
proc clock_tree_prepare {} {
    foreach iterm [memory_clock_pins] {
        $iterm disconnect
    }
}

# memory branch
# One buffer off the root drives the five memory clock pins. The register tree alone reaches its sinks only
# 0.85 ns after that buffer's loads at the slow corner, so three buffers between the root and the register
# tree make up the rest of the lead. A tree built below clock gates is about 0.3 ns deeper, and two buffers
# then give the lead.
if {![info exists lead_buffers]} {
    set lead_buffers [expr {[info exists ::env(GATE_TREE)] ? 2 : 3}]
}

proc clock_tree_finish {} {
    set block [ord::get_db_block]
    set root [[$block findBTerm core_clk] getNet]
    set tree_inputs [lmap iterm [$root getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]

    set memory_pins {}
    foreach iterm [memory_clock_pins] {
        $iterm connect $root
        lappend memory_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net core_clk -load_pins [get_pins $memory_pins] \
        -buffer_name memory_clock -net_name memory_clock

    for {set stage 0} {$stage < $::lead_buffers} {incr stage} {
        set delay [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $tree_inputs] \
            -buffer_name register_clock_delay -net_name register_clock_delay]
        set tree_inputs [list "[get_full_name $delay]/A"]
    }
}
