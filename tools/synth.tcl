# run as: gatesyn tools/synth.tcl
# inputs come from the environment, set by tools/tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells first, since the first gives the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)

# cells that stay out of generated logic
# clock gates come only from the RTL's wrappers, and no delay cells or three-state drivers are mapped
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}
unset_dont_use sg13g2_slgcp_1
if {[info exists ::env(SYNTH_DONT_USE)] && $::env(SYNTH_DONT_USE) ne ""} {
    set_dont_use $::env(SYNTH_DONT_USE)
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and are not joined, so the layout and the RTL pair one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# sources
set read_args [list -top $top -include rtl/common]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend read_args -blackbox $box
}
foreach param $::env(SYNTH_PARAMS) {
    lappend read_args -parameter $param
}
set sources {}
foreach line [split [string trim [read [open $::env(SYNTH_FILES)]]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
read_rtl {*}$read_args {*}$sources

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
if {$::env(SYNTH_EXTRA_SDC) ne ""} {
    read_sdc $::env(SYNTH_EXTRA_SDC)
}

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
