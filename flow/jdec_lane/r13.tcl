# 125 MHz speed grade
set func_sdc constraints/jdec_lane_r13.func.sdc

# path classes of the speed grade, in the order matched
set path_classes {
    {"table RAM into cycle B" u_table_ram.* * *}
    {"cycle A into the table RAM" * u_table_ram.* *}
    {"interval buffer" u_ivl_buf.* * *}
    {"interval buffer" * u_ivl_buf.* *}
    {"block buffer" u_blk_buf.* * *}
    {"block buffer" * u_blk_buf.* *}
    {"clock gate enables" * */GATE *}
    {"reset recovery" * */RESET_B *}
    {"lane ports" port:* * *}
    {"lane ports" * port:* *}
}

# memory lead window
# Cycle B, from the table RAM into the Huffman decision, had +0.256 ns at 8.0 ns with a lead of 1.377 ns on
# the routed 1.2 lane, so it reaches zero at about 1.12 ns and the window opens at 1.15 ns. Cycle A's
# address into the table RAM had +0.378 ns there and loses what the lead gains, which closes it at 1.70 ns.
set memory_lead {1.15 1.70}

# Synthesis at 8.0 ns gives a shallower register tree (1.67 ns against 1.80 ns in 1.2), and two buffers ahead
# of it left the memories leading by 1.10 to 1.14 ns, so the speed grade takes three.
set lead_buffers 3
