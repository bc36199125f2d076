# memories
# The interval buffer and the table RAM share the north edge with their pins facing south, and the block
# buffer sits at the east end of the south edge, mirrored so that its pins face north, next to the drain pins.
lassign [core_box] core_left core_bottom core_right core_top

set ivl_buf [find_macro *ivl_buf*]
set table_ram [find_macro *table_ram*]
set blk_buf [find_macro *blk_buf*]
lassign [macro_size $ivl_buf] ivl_width ivl_height
lassign [macro_size $table_ram] table_width table_height
lassign [macro_size $blk_buf] blk_width blk_height

place_macro -macro_name [$ivl_buf getName] -location [list $core_left [expr {$core_top - $ivl_height}]] -orientation R0 -exact
place_macro -macro_name [$table_ram getName] -location [list [expr {$core_left + $ivl_width + $macro_gap}] [expr {$core_top - $table_height}]] -orientation R0 -exact
place_macro -macro_name [$blk_buf getName] -location [list [snap_down [expr {$core_right - $blk_width}]] $core_bottom] -orientation MX -exact

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-outs
# A channel along each pin edge keeps the memories' pins reachable, and a halo elsewhere keeps cells off
# their other edges.
foreach inst [list $ivl_buf $table_ram $blk_buf] {
    lassign [inst_box $inst] x0 y0 x1 y1
    set x0 [expr {max($x0 - $macro_halo, $core_left)}]
    set x1 [expr {min($x1 + $macro_halo, $core_right)}]
    if {[$inst getOrient] eq "MX"} {
        create_blockage -region [list $x0 $core_bottom $x1 [expr {min($y1 + $pin_channel, $core_top)}]]
    } else {
        create_blockage -region [list $x0 [expr {max($y0 - $pin_channel, $core_bottom)}] $x1 $core_top]
    }
}

# pins
# All pins are on the south edge, which faces the top's spine: interval words at the west end, where the
# dispatcher's bus arrives, the drain link at the east end beside the block buffer.
set x 40.0
set x [place_pin_row [concat [port_names ivl_*]] south $x $pin_pitch Metal4]
set x [place_pin_row [port_names cfg_*] south [expr {$x + $pin_group_gap}] $pin_pitch Metal4]
set x [place_pin_row [concat core_clk core_rst_n scan_en [port_names scan_in*] [port_names scan_out*]] south [expr {$x + $pin_group_gap}] $pin_pitch Metal4]
set x [place_pin_row [concat [port_names sts_*] [port_names rel_*]] south [expr {$x + $pin_group_gap}] $pin_pitch Metal4]
set drain_pins [port_names drn_*]
set drain_start [expr {$core_right - $blk_width - $macro_halo - $pin_pitch * [llength $drain_pins]}]
place_pin_row $drain_pins south [expr {max($x + $pin_group_gap, $drain_start)}] $pin_pitch Metal4
