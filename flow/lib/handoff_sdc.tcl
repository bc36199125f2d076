# a level's constraints for hand-off, with every clock arrival that the helper measures written out as read
# on the final database, so that the file sources nothing
set level $::env(BLOCK)
set database $::env(SDC_DATABASE)
set constraints $::env(SDC_CONSTRAINTS)
set out $::env(SDC_OUT)
set lane_design jdec_lane[expr {[info exists ::env(DESIGN_SUFFIX)] ? $::env(DESIGN_SUFFIX) : ""}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(THREADS)

# final database, cells, memories and the lane at every corner
# The memories have no -40 C view, so the fast corner takes their -55 C one.
read_db $database
set memories {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set corner_cells {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_memories {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set cell_libs [expr {[info exists ::env(KIT_UPDATE)] ? "$::env(KIT_UPDATE)/lib" : "$kit/sg13g2_stdcell/lib"}]
define_corners slow typ fast
foreach corner {slow typ fast} {
    read_liberty -corner $corner $cell_libs/sg13g2_stdcell_[dict get $corner_cells $corner].lib
    foreach memory $memories {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_[dict get $corner_memories $corner].lib
    }
    if {$level eq "jdec"} {
        read_liberty -corner $corner $::env(SDC_LANE_VIEWS)/${lane_design}_$corner.lib
    }
}

# parasitics ahead of the constraints, as sign-off reads them, so that arrivals are measured on the wires
set spefs {}
foreach corner {slow typ fast} {
    lappend spefs [file rootname $database]_$corner.spef
    read_spef -corner $corner [lindex $spefs end]
}

# constraints with the helper, keeping what each of its measuring commands returned
# The helper is only known once the constraints source it, so its commands are traced from there on.
set helpers {at_mean_arrival mean_clock_arrival}
set sourced {}
set measured {}
set reference_pins {}
proc on_source {command code result op} {
    lappend ::sourced [file normalize [lindex $command end]]
    foreach helper $::helpers {
        if {[info commands ::$helper] ne "" && {leave on_helper} ni [trace info execution ::$helper]} {
            trace add execution ::$helper leave on_helper
        }
    }
}
proc on_helper {command code result op} {
    if {$code != 0} {
        return
    }
    if {[lindex $command 0] eq "at_mean_arrival"} {
        set at [lsearch -exact $result -reference_pin]
        if {$at >= 0} {
            set pin [get_full_name [lindex $result $at+1]]
            dict set ::reference_pins [join $command] $pin
            lset result $at+1 "\[get_pins {$pin}\]"
        }
        set result [join $result]
    }
    dict set ::measured [join $command] $result
}
trace add execution source leave on_source
set ::clock_tree_built 1
read_sdc $constraints
trace remove execution source leave on_source

# rewritten constraints
# A variable that holds the helper's words is dropped and its words written into each command that expands
# it, so the file needs no Tcl beyond the SDC.
set file [open $constraints]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set written {}
set expanded {}
foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> path]} {
        if {[file normalize $path] ni $sourced} {
            error "handoff_sdc: $constraints sources $path, which was not read"
        }
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[(at_mean_arrival\s+[^\]]+)\]\s*$} $line -> variable call]} {
        set call [join $call]
        if {![dict exists $measured $call]} {
            error "handoff_sdc: no result of $call in $constraints"
        }
        set words [dict get $measured $call]
        if {![dict exists $reference_pins $call]} {
            error "handoff_sdc: $call gave '$words', no register clock pin, on $database"
        }
        dict set expanded $variable $words

        # The helper propagates the clocks of a built tree before it measures, so the file does so itself.
        if {[dict size $expanded] == 1} {
            set at [llength $written]
            while {$at > 0 && [string match "#*" [lindex $written $at-1]]} {
                incr at -1
            }
            set written [linsert $written $at "# clocks through the built tree" "set_propagated_clock \[all_clocks\]" ""]
        }
        continue
    }
    dict for {variable words} $expanded {
        set line [string map [list "{*}\$$variable" $words] $line]
    }
    foreach {call result} $measured {
        set written_call [expr {[dict exists $reference_pins $call] ? "{*}\[$call\]" : "\[$call\]"}]
        set line [string map [list $written_call $result] $line]
    }
    lappend written $line
}

# nothing of the helper left
set text [join $written "\n"]
set leftovers [list {(^|[\[;])\s*source\M} {\mclock_arrival\M}]
foreach name $helpers {
    lappend leftovers "\\m$name\\M"
}
foreach variable [dict keys $expanded] {
    lappend leftovers "\\\$$variable\\M"
}
foreach pattern $leftovers {
    if {[regexp -line -- $pattern $text found]} {
        error "handoff_sdc: '$found' is left in the constraints written from $constraints"
    }
}
while {[lindex $written 0] eq ""} {
    set written [lrange $written 1 end]
}

# every reference pin is one pin of this database
dict for {call pin} $reference_pins {
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "handoff_sdc: $call chose $pin, which is not one pin of $database"
    }
}

set file [open $out w]
puts $file "# Generated by flow/lib/handoff_sdc.tcl from $constraints, with the clock arrivals that its helper measures"
puts $file "# taken from $database and [join [lmap spef $spefs {file tail $spef}] {, }]. Do not edit."
puts $file ""
puts $file [join $written "\n"]
close $file
dict for {call result} $measured {
    puts "handoff sdc: $call -> $result"
}
puts "handoff sdc: wrote $out"
