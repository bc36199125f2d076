# eight chains of core_clk flops, cut from one serpentine order over the rows
set cells [scan_ordered core_clk]
set index 0
foreach chain [scan_split $cells $scan_chains] {
    set last [scan_link $chain [scan_port_net "scan_in\[$index\]"] $index]
    scan_end "scan_out\[$index\]" $last
    puts "scan: chain $index holds [llength $chain] flops"
    incr index
}
