# the final stage of a level whose last routed stage is a fix on extracted wires, as the top's is
set final_source 5_3_fix
source flow/lib/finish.tcl
