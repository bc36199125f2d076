proc fail {message} {
    puts stderr "kit update: $message"
    exit 1
}

proc read_text {path} {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    fconfigure $channel -translation lf
    puts -nonewline $channel $text
    close $channel
}

proc add_output {name text summary} {
    dict set ::outputs $name $text
    lappend ::summaries "$name: $summary"
}

proc scale {value factor} {
    return [format %.9g [expr {$value * $factor}]]
}

if {[llength $argv] != 1} {
    fail "usage: tclsh eco/kit_update.tcl OUTDIR"
}
set out_dir [lindex $argv 0]

set pdk_root /opt/pdk
if {[info exists env(PDK_ROOT)]} {
    set pdk_root $env(PDK_ROOT)
}
set flow_home /opt/orfs/flow
if {[info exists env(FLOW_HOME)]} {
    set flow_home $env(FLOW_HOME)
}
set platform [file join $flow_home platforms ihp-sg13g2]
set lib_dir [file join $pdk_root ihp-sg13g2 libs.ref sg13g2_stdcell lib]

# banned cells and what replaces them
# The delay cells only pad hold paths, so the smallest buffer takes their place
# and fits inside their footprint. Hold is then repaired with buffers.
set twins {
    sg13g2_dlygate4sd1_1 sg13g2_buf_1
    sg13g2_dlygate4sd2_1 sg13g2_buf_1
    sg13g2_dlygate4sd3_1 sg13g2_buf_1
    sg13g2_dfrbp_1 sg13g2_dfrbp_2
    sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_and4_1 sg13g2_and4_2
    sg13g2_or4_1 sg13g2_or4_2
    sg13g2_nor4_1 sg13g2_nor4_2
}

# wire capacitance
# The updated nominal rules take the 10% on Metal1 to Metal5. The maximum and minimum rules then scale every
# layer's capacitance as the corners of the frozen sign-off do.
set cap_scale 1.1
source [file join [file dirname [info script]] .. flow lib rc_corners.tcl]
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set scaled_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# inputs
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set rcx_text [read_text [file join $platform rcx_patterns.rules]]
set rc_text [read_text [file join $platform setRC.tcl]]
set lib_texts {}
foreach corner $corners {
    set name sg13g2_stdcell_$corner.lib
    dict set lib_texts $name [read_text [file join $lib_dir $name]]
}

set outputs {}
set summaries {}

# banned lists
add_output banned_cells.txt "[join [dict keys $twins] \n]\n" "[dict size $twins] banned cells"
set pairs {}
dict for {cell twin} $twins {
    lappend pairs "$cell $twin"
}
add_output banned_twins.txt "[join $pairs \n]\n" "[llength $pairs] pairs"

# extraction rules
# Rows of a capacitance table read spacing, coupling, fringe and resistance.
# RESOVER tables hold resistance against width and spacing and stay as they are.
proc scale_rules {text corner_scale} {
    set layer_count 0
    set metal 0
    set resistance_table 0
    set in_table 0
    set changed 0
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^LayerCount\s+(\d+)} $line -> layer_count]} {
            if {$layer_count != [llength $::routing_layers]} {
                fail "rcx_patterns.rules has $layer_count layers, expected [llength $::routing_layers]"
            }
        } elseif {[regexp {^Metal\s+(\d+)\s+(\S+)} $line -> metal kind]} {
            set resistance_table [expr {$kind eq "RESOVER"}]
        } elseif {[regexp {^DIST\s} $line]} {
            set in_table 1
        } elseif {[regexp {^END DIST} $line]} {
            set in_table 0
        } elseif {$in_table && !$resistance_table} {
            if {[llength $line] != 4} {
                fail "rcx_patterns.rules: unexpected row in Metal $metal: $line"
            }
            foreach number $line {
                if {![string is double -strict $number]} {
                    fail "rcx_patterns.rules: unexpected row in Metal $metal: $line"
                }
            }
            set factor $corner_scale
            if {[lindex $::routing_layers [expr {$metal - 1}]] in $::scaled_layers} {
                set factor [expr {$factor * $::cap_scale}]
            }
            lassign $line spacing coupling fringe resistance
            if {$factor != 1.0} {
                if {$coupling != 0} {
                    set coupling [scale $coupling $factor]
                    incr changed
                }
                if {$fringe != 0} {
                    set fringe [scale $fringe $factor]
                    incr changed
                }
            }
            set line "$spacing $coupling $fringe $resistance"
        }
        lappend lines $line
    }
    if {$layer_count == 0} {
        fail "rcx_patterns.rules has no LayerCount"
    }
    if {$changed == 0} {
        fail "rcx_patterns.rules: no capacitance changed"
    }
    return [list [join $lines \n] $changed]
}

dict for {corner rc} $rc_corner_rules {
    set corner_scale [dict get $rc_corner_scale $corner]
    lassign [scale_rules $rcx_text $corner_scale] text changed
    add_output rcx_patterns_$rc.rules $text "$changed capacitance values scaled, $rc RC for the $corner corner"
}

# layer rc
set wanted [concat $scaled_layers {signal clock}]
set found {}
set rc_lines {}
foreach line [split $rc_text \n] {
    set target ""
    if {[regexp {^\s*set_layer_rc\s.*-layer\s+(\S+)} $line -> layer] && $layer in $scaled_layers} {
        set target $layer
    } elseif {[regexp {^\s*set_wire_rc\s.*-(signal|clock)\M} $line -> kind]} {
        set target $kind
    }
    if {$target ne ""} {
        if {![regexp {^(.*-capacitance\s+)(\S+)(.*)$} $line -> head value tail]} {
            fail "setRC.tcl: no capacitance for $target"
        }
        set line "$head[scale $value $cap_scale]$tail"
        lappend found $target
    }
    lappend rc_lines $line
}
foreach target $wanted {
    if {$target ni $found} {
        fail "setRC.tcl: no capacitance for $target"
    }
}
add_output setRC.tcl [join $rc_lines \n] "[llength $found] capacitance values scaled"

# liberty
dict for {name text} $lib_texts {
    set lines [split $text \n]
    set cells {}
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            lappend cells $cell
        }
    }
    dict for {cell twin} $twins {
        if {$cell ni $cells} {
            fail "$name: banned cell $cell not found"
        }
        if {$twin ni $cells} {
            fail "$name: replacement $twin of $cell not found"
        }
    }

    # mark the banned cells
    # A dont_use already in a banned cell is dropped to avoid a duplicate attribute.
    set depth 0
    set banned_depth -1
    set marked 0
    set lib_lines {}
    foreach line $lines {
        if {$banned_depth < 0 && [regexp {^(\s*)cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{} $line -> indent cell] && [dict exists $twins $cell]} {
            lappend lib_lines $line "$indent  dont_use : true ;"
            set banned_depth $depth
            incr depth
            incr marked
            continue
        }
        if {$banned_depth >= 0 && $depth == $banned_depth + 1 && [regexp {^\s*dont_use\s*:} $line]} {
            continue
        }
        incr depth [regexp -all {\{} $line]
        incr depth [expr {-[regexp -all {\}} $line]}]
        if {$banned_depth >= 0 && $depth <= $banned_depth} {
            set banned_depth -1
        }
        lappend lib_lines $line
    }
    if {$marked != [dict size $twins]} {
        fail "$name: marked $marked cells, expected [dict size $twins]"
    }
    add_output lib/$name [join $lib_lines \n] "$marked cells marked dont_use"
}

# outputs
file mkdir [file join $out_dir lib]
dict for {name text} $outputs {
    write_text [file join $out_dir $name] $text
}
puts [join $summaries \n]
