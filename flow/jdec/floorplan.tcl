lassign [core_box] core_left core_bottom core_right core_top

# lanes
# Lanes 0 and 1 form the north row and lanes 2 and 3 the south row, mirrored, so that every lane's pin edge
# faces the spine between the rows.
set lanes [instances_of $lane_design]
lassign [macro_size [lindex $lanes 0]] lane_width lane_height
set east_column [expr {$core_left + $lane_width + $lane_channel}]
place_macro -macro_name [[lindex $lanes 0] getName] -location [list $core_left [expr {$core_top - $lane_height}]] -orientation R0 -exact
place_macro -macro_name [[lindex $lanes 1] getName] -location [list $east_column [expr {$core_top - $lane_height}]] -orientation R0 -exact
place_macro -macro_name [[lindex $lanes 2] getName] -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name [[lindex $lanes 3] getName] -location [list $east_column $core_bottom] -orientation MX -exact
set spine_bottom [expr {$core_bottom + $lane_height}]
set spine_top [expr {$core_top - $lane_height}]

# reorder banks
# The four banks form a 2 x 2 group at the east end of the spine, their pin edges facing each other across
# a central channel for the bank registers and the arbiter. The link channels above and below carry the
# lanes' drain links and the gather registers.
set banks [lmap index {0 1 2 3} {find_macro *u_bank$index*}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_east [snap_down [expr {$core_right - $bank_width}]]
set bank_west [snap_down [expr {$bank_east - $bank_gap - $bank_width}]]
set bank_upper [expr {$spine_top - $link_channel - $bank_height}]
set bank_lower [expr {$spine_bottom + $link_channel}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank_west $bank_upper] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank_east $bank_upper] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 2] getName] -location [list $bank_west $bank_lower] -orientation MX -exact
place_macro -macro_name [[lindex $banks 3] getName] -location [list $bank_east $bank_lower] -orientation MX -exact
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep-outs
# Each bank keeps a channel along its pin edge and a halo elsewhere.
foreach inst $banks {
    lassign [inst_box $inst] x0 y0 x1 y1
    set x0 [expr {$x0 - $macro_halo}]
    set x1 [expr {min($x1 + $macro_halo, $core_right)}]
    if {[$inst getOrient] eq "MX"} {
        create_blockage -region [list $x0 [expr {$y0 - $macro_halo}] $x1 [expr {$y1 + $pin_channel}]]
    } else {
        create_blockage -region [list $x0 [expr {$y0 - $pin_channel}] $x1 [expr {$y1 + $macro_halo}]]
    }
}

# pins
# Stream, register slave, clocks, resets and scan enter on the west edge at the spine's height, where the
# scanner and the register file sit; the coefficient stream leaves on the east edge beside the banks.
set west_pins [concat [port_names scan_in*] [port_names scan_out*] scan_en test_mode core_rst_n ctrl_rst_n core_clk ctrl_clk \
    [port_names s_axil_*] irq [port_names s_axis_*]]
set west_start [expr {($spine_bottom + $spine_top) / 2 - $pin_pitch * [llength $west_pins] / 2}]
place_pin_column $west_pins west $west_start $pin_pitch Metal3
set east_pins [port_names m_axis_*]
set east_start [expr {($spine_bottom + $spine_top) / 2 - $pin_pitch * [llength $east_pins] / 2}]
place_pin_column $east_pins east $east_start $pin_pitch Metal3
