# chains 0 to 7 run through the top's core_clk flops and then lanes 0 to 3 in order; chain 8 holds the
# ctrl_clk flops, so no chain mixes clocks
set block [ord::get_db_block]
set lanes [instances_of $lane_design]
set index 0
foreach segment [scan_split [scan_ordered core_clk] $scan_chains] {
    set net [scan_link $segment [scan_port_net "scan_in\[$index\]"] $index]
    foreach lane $lanes {
        set input [$lane findITerm "scan_in\[$index\]"]
        $input disconnect
        $input connect $net
        set output [$lane findITerm "scan_out\[$index\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_[$lane getName]"]
            $output connect $net
        }
    }
    scan_end "scan_out\[$index\]" $net
    puts "scan: chain $index holds [llength $segment] top flops and four lanes"
    incr index
}
set control [scan_ordered ctrl_clk]
scan_end "scan_out\[8\]" [scan_link $control [scan_port_net "scan_in\[8\]"] 8]
puts "scan: chain 8 holds [llength $control] flops"
