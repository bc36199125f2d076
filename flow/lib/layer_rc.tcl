source flow/lib/common.tcl

# routed lengths by layer and extracted wire capacitance of every signal net, for flow/lib/layer_rc_fit.py
set stage $::env(LAYER_RC_STAGE)
open_stage $results/$stage.odb
foreach corner $corners {
    read_spef -corner $corner $results/$::env(LAYER_RC_SPEF)_$corner.spef
}

report_wire_length -net [get_nets *] -detailed_route -verbose -file $::env(LAYER_RC_OUT).lengths

# wire capacitance at nominal RC, in fF
set scale [dict get $rc_corner_scale slow]
set out [open $::env(LAYER_RC_OUT).caps w]
foreach net [get_nets *] {
    set wire [sta::Net_wire_capacitance $net [sta::cmd_scene] max]
    puts $out "[get_full_name $net] [format %.4f [expr {$wire * 1e15 / $scale}]]"
}
close $out
