Flat timing: the worst paths of every version
=============================================

Flat timing (``make flat-timing``, ``flat-timing-eco``, ``flat-timing-r11``, ``flat-timing-r12``) reads the top's and the lanes' routed netlists with the flow's own extracted parasitics of both levels, one corner and one mode a session, under the top's constraints. The runs below were made in the working folder on the databases of this session's builds (runs ``flat-r10-w1``, ``flat-eco-w1``, ``flat-r11-w1`` and ``flat-r12-w3``, the last on the third build of the 1.2 top). The worst path of each kind is named, with the worst slack of the same kind that the top's own release sign-off gave beside it (on whatever path it lies, unless the same path is named).

.. list-table::
   :header-rows: 1

   * - Version
     - Check
     - Flat slack (ns)
     - Path
     - Top's own worst (ns)
   * - 1.0 frozen
     - setup, func, slow
     - +0.268
     - ``u_reassembly.u_bank3.u_macro`` to ``capture_data[224]``
     - +0.267
   * - 1.0 frozen
     - hold, shift, fast
     - +0.028
     - ``s_axil_bready`` to ``u_axil_regs.w_held``
     - +0.074
   * - 1.0 ECO
     - setup, func, slow
     - +0.221
     - ``m_axis_tready`` to ``u_reassembly.u_out.entry[143]``
     - +0.284
   * - 1.0 ECO
     - hold, func and shift, fast
     - +0.034
     - ``scan_in[8]`` to ``u_axil_regs.ar_address[0]``
     - +0.096
   * - 1.1
     - setup, func, slow
     - +0.077
     - ``u_bridge.request_toggle`` to ``u_core_regs.first_error[9]``
     - +0.215, the same path
   * - 1.1
     - hold, shift, fast
     - +0.083
     - ``ctrl_rst_n`` to ``u_reset.u_ctrl_sync.capture_n``
     - +0.117
   * - 1.2
     - setup, func, slow
     - +0.156
     - ``u_reassembly.g_queue[1].u_queue.count[2]`` to the address of ``u_reassembly.u_bank1``
     - +0.188, from ``m_axis_tready`` into the beat buffer
   * - 1.2
     - hold, shift, fast
     - +0.025
     - ``ctrl_rst_n`` to the removal check of ``u_axil_regs.aw_address[0]``
     - +0.108, from ``s_axis_tdata[5]`` into the scanner

No worst path of any version crosses a lane's edge, so none of them exceeds the lanes' own edge budgets (2.5 ns each way, 0.3 ns held), which the lanes are signed off against. Two effects move the flat figures away from the top's own.

The hold paths all start at a top input, whose hold budget is 0 ns after the clock's mean register arrival. The top alone takes that mean over its own registers. Flat timing takes it over the lanes' registers too, which arrive at other times through the lanes' own trees, so the input's data is counted from another instant and its hold check looks better or worse depending on where the capturing register sits. In 1.2 the reference arrival is 0.93 ns, from a lane register behind a slot gate, and the ``ctrl_clk`` register that captures ``ctrl_rst_n`` sits behind the register file's write gate at 1.15 ns, so the 0 ns budget is kept by 0.025 ns. The real path is a synchronizer's reset, which the tester or the parent drives from a register, and it meets the budget that the top's constraints state.

The 1.1 setup path lies inside the top, between the control clock's bridge and the core registers. The flat figure (+0.077 ns) and the top's sign-off (+0.215 ns) time it with the same clock arrivals (2.55 and 2.58 ns at launch, 11.00 and 10.98 ns at capture) but its data arrives 0.12 ns later in flat timing. Flat timing reads the flow's parasitics, and the flow's extraction reads about 2% more wire capacitance than sign-off's, on a path of slow two-input gates with long wires. No boundary budget is involved.
