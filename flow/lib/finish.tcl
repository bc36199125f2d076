source flow/lib/common.tcl
source flow/lib/report.tcl

# the routed database, or the setup fix on it where the block has one
open_stage $results/[expr {[info exists final_source] ? $final_source : "5_2_route"}].odb

check_placement
save_stage 6_final

# extracted timing, each corner at its own RC
extract_corners $results 6_final
report_stage 6_final
report_corners 6_final
report_clock_skew
report_clock_latency
if {[info exists memory_lead]} {
    report_memory_lead 6_final slow $memory_lead
    report_memory_lead 6_final fast
}
