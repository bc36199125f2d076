# monochrome derivative: the 1.3 top's settings, under the derivative's own constraints
source flow/jdec/r13.tcl
set func_sdc constraints/jdec_mono.func.sdc
