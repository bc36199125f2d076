# memory clock lead
# The tree feeds every memory clock pin from its first level, so the pins lead the register sinks by about
# 1.2 ns. Until the tree is built the memories' clock pins carry that lead as an ideal latency.
proc clock_estimate {} {
    set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
    set_clock_latency -1.2 [get_pins -of_objects $memories -filter "name =~ *_CLK"]
}
