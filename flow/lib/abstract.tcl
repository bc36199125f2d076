# hand-off views of a partition: one LEF, and one Liberty view per corner, each written in a session of its
# own so that a view carries only its corner's delays
source flow/lib/common.tcl

set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set views $results/abstract
file mkdir $views

read_db $results/$stage.odb

# the views take the functional constraints without the port drivers, which name the slow library and
# would be counted into every arc
set source [open $func_sdc]
set text [read $source]
close $source
set copy [open $views/$corner.sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell*" $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $views/$corner.sdc
load_parasitic_model
if {$stage ni {2_place 2_1_global}} {
    set_propagated_clock [all_clocks]
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# parasitics
# A routed stage is extracted at the corner's own RC, and only after its LEF is written, because extraction
# drops the router's patches.
if {$stage in {5_2_route 6_final}} {
    extract_corners $views $stage
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
