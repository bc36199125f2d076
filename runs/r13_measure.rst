Release 1.2 timed at 125 MHz
============================

Before any change for release 1.3 the routed 1.2 databases were timed under the 1.3 limits and constraints, with ``core_clk`` at 8.0 ns and ``ctrl_clk`` at 16.0 ns. ``make measure-r13`` runs sign-off's timing group on both 1.2 levels (``signoff run signoff/LEVEL_r13.toml -D build=r12 --only timing``), and then times each level on sign-off's extracted parasitics by path class (``flow/lib/measure.tcl``, classes in ``flow/LEVEL/r13.tcl``), at the slow corner for setup and the fast corner for hold. Runs ``lane-m1`` and ``top-m1``, commit 037d9e3, on the databases of the 1.2 release build.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (slow, func)
     - Hold (fast)
     - Failing endpoints
     - Verdict of the timing group
   * - jdec_lane 1.2 at 8.0 ns
     - +0.257 ns
     - +0.060 ns
     - 0
     - every check passed
   * - jdec 1.2 at 8.0 and 16.0 ns
     - -0.507 ns
     - +0.108 ns
     - 93 of 11,344 setup endpoints of ``core_clk``, -14.2 ns in all
     - slack fails, the other seven checks pass

Shift mode (50 ns) keeps more than 21 ns of setup and the 1.2 hold margins at both levels.

Top by class
------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup (slow)
     - Failing
     - Worst path
     - Worst hold (fast)
   * - ``m_axis_tready`` into the beat buffer
     - -0.509 ns
     - 46 of 276
     - ``m_axis_tready`` to ``u_out.entry[144]``
     - +0.277 ns
   * - arbitration into the banks
     - -0.475 ns
     - 24 of 304
     - ``g_queue[1].u_queue.count[2]`` to ``u_bank3`` ``A_DIN[60]``
     - +0.178 ns
   * - bank outputs into the capture registers
     - -0.219 ns
     - 24 of 256
     - ``u_bank1`` ``A_DOUT[25]`` to ``capture_data[89]``
     - +2.132 ns
   * - lane edge
     - -0.283 ns
     - 2 of 772
     - ``u_reset.u_core_sync.delay_n[4]`` to ``u_lane1/core_rst_n``
     - +0.279 ns
   * - ``m_axis_tready`` elsewhere
     - +0.315 ns
     - 0 of 5
     - ``m_axis_tready`` to ``pending[2]``
     - no hold path
   * - control to core (bridge into the core registers)
     - +1.365 ns
     - 0 of 155
     - ``u_bridge.access_address[7]`` to ``u_core_regs.arith_cond[5]``
     - +0.233 ns
   * - core to control
     - +2.204 ns
     - 0 of 44
     - ``scan_in[8]`` to ``u_axil_regs.ar_address[2]`` (scan input, functional mode)
     - +0.208 ns
   * - AXI4-Lite ports
     - +4.693 ns
     - 0 of 95
     - ``s_axil_arvalid`` to ``u_axil_regs.ar_address[4]``
     - +0.109 ns
   * - other ``ctrl_clk`` paths
     - +5.382 ns
     - 0 of 198
     - ``u_axil_regs.irq`` to ``irq``
     - +0.114 ns
   * - clock gate enables
     - +0.702 ns
     - 0 of 130
     - ``g_queue[3].u_queue.count[2]`` to the gate of slot flag group 11
     - +0.171 ns
   * - reset recovery
     - +0.510 ns
     - 0 of 5,142
     - ``u_reset.u_core_sync.delay_n[4]`` to ``capture_data[127]``
     - +0.303 ns
   * - other ports
     - +0.149 ns
     - 0 of 163
     - ``u_reset.u_core_sync.block`` to ``m_axis_tvalid``
     - +0.109 ns
   * - everything else
     - +0.178 ns
     - 0 of 9,065
     - ``u_dispatcher.interval_blocks[1]`` to ``u_dispatcher.final_interval``
     - +0.118 ns

Names without a level are in ``u_reassembly``. The AXI4-Lite gates' enables have +5.51 ns of setup (``s_axil_wvalid`` to the write gate) and +0.171 ns of hold (``s_axil_arvalid`` to the read gate).

Lane by class
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - Worst setup (slow)
     - Worst path
     - Worst hold (fast)
   * - table RAM into cycle B
     - +0.256 ns
     - ``u_table_ram`` ``A_DOUT[22]`` to ``u_huff_decoder.bank_select[0]``
     - +1.587 ns
   * - cycle A into the table RAM
     - +0.378 ns
     - ``u_bit_window.pending_shift[4]`` to ``u_table_ram`` ``A_ADDR[6]``
     - +0.414 ns
   * - the one-cycle loop and other register paths
     - +0.409 ns
     - ``u_bit_window.pending_shift[4]`` to ``u_bit_window.pending_shift[3]``
     - +0.088 ns
   * - block buffer
     - +0.994 ns
     - ``u_drain.block[2]`` to ``u_blk_buf`` ``B_MEN``
     - +0.306 ns
   * - reset recovery
     - +1.069 ns
     - ``core_rst_n`` to ``u_huff_decoder`` limit registers
     - +0.460 ns
   * - clock gate enables
     - +1.353 ns
     - ``core_rst_n`` to the symbol gate
     - +0.417 ns
   * - interval buffer
     - +1.655 ns
     - ``u_ivl_buf`` ``B_DOUT[13]`` to ``u_bit_window.fetched[13]``
     - +0.236 ns
   * - lane ports
     - +3.243 ns
     - a Huffman limit register to ``scan_out[5]``
     - +0.367 ns

No lane endpoint fails. The memory lead of the routed 1.2 lane is 1.374 to 1.380 ns.

What follows for release 1.3
----------------------------

Three classes of the top fail, and each is the structural problem that the plan expected. ``m_axis_tready`` reaches the beat buffer's entry loads through the shift and the push select, which the output skid removes. The arbitration cone from the queue counts through the grant to the bank pins, and the bank outputs into their capture registers, are the two halves of the bank round trip. Moving the grant a cycle ahead puts registers at the bank pins, and the bank clock lead gives the output half its margin.

The control-to-core crossing does not fail. It keeps +1.365 ns at 8.0 ns, because in 1.2 the bridge's request fields come from gated registers and the decode into the core registers is shallower than the plan's 1.1 figure assumed. The crossing therefore stays as in 1.2, and no register is added to it. The reset's paths into the lanes' ``core_rst_n`` pins miss by 0.283 ns; they are an ordinary net of the top, which timing repair at 8.0 ns buffers. The AXI4-Lite gates' enables keep +5.51 ns of setup, far above 0.5 ns, so they stay on ``s_axil_*valid`` through one level.

The lane meets 8.0 ns without a change. Cycle B reaches zero at a lead of about 1.12 ns and cycle A's address at about 1.75 ns, so the 1.3 lane's lead window is 1.15 to 1.70 ns.
