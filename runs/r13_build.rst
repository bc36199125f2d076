Release 1.3 build
=================

Both levels of the 125 MHz speed grade were built from synthesis on the updated kit with ``make r13-lane r13-top THREADS=8``, in the 1.2 floorplans, grids, pin orders and chain plans. The top's RTL is the 1.3 patch (commit 1cfd6f9), and the lane's is that of 1.2.

Lane
----

Synthesis at 8.0 ns gave 20,082 cells and 3,825 registers, as in 1.2. The first build (``lane-r13-b1``, 037d9e3) stopped at the tree: with the two lead buffers of 1.2 the memories led the registers by only 1.101 to 1.139 ns, below the window's 1.15 ns, because the register tree came out 0.13 ns shallower than in 1.2 (1.670 against 1.801 ns at the slow corner).

.. code-block:: text

   stage 3_cts_tree: slow registers at 1.670 ns, memory lead 1.101 to 1.139 ns
   Error: cts.tcl, 95 memory lead 1.101 to 1.139 ns is outside 1.1 to 1.7 ns

The speed grade takes three lead buffers (``lane-r13-b2``, 84753a7). The lead is 1.223 to 1.261 ns after the tree and 1.302 to 1.307 ns in the final database. Every stage met 8.0 ns in the flow. Sign-off (``lane-r13-s1``) passed 30 checks and failed only ``record``, which needs a row for the new configuration.

.. list-table::
   :header-rows: 1

   * - Class (lane, final)
     - Setup in the flow
     - Worst path
   * - table RAM into cycle B
     - +0.283 ns
     - ``u_table_ram`` ``A_DOUT[7]`` to ``u_huff_decoder.bank_select[1]``
   * - cycle A into the table RAM
     - +0.389 ns
     - ``u_bit_window.pending_shift[1]`` to ``u_table_ram`` ``A_ADDR[4]``
   * - everything else
     - +0.490 ns
     - ``u_drain.remaining[5]`` to ``u_drain.remaining[34]``

.. code-block:: text

   SIGNOFF FAIL jdec_lane_r13 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   figures: ... cell_area_um2=4.4355e+05 ... power_mw=14.029 period_ns=8 setup_slack_ns=0.32277 hold_slack_ns=0.059346

The lane draws 14.03 mW at 125 MHz against 12.87 mW at 115 MHz, close to the 125/115 scaling, and within the goal of 19.38 mW.

Top
---

A trial of the top's flow on the 1.2 RTL (``top-r13-t1``) stopped at the tree with the banks 1.715 to 1.781 ns ahead of the registers. The branch's delay loop had named its head ``bank_clock``, but the place-and-route tool appends a number to an inserted buffer's name, so no delay buffer was inserted. The loop now follows the instance that each insertion returns. The branch alone, a ``sg13g2_buf_16`` and a ``sg13g2_buf_8`` at each bank, leads the 2.75 ns register tree by 1.7 ns, and ``sg13g2_buf_1`` stages of about 0.1 ns bring it down.

Synthesis of the 1.3 RTL at 8.0 ns gave 26,302 cells and 5,373 registers (1.2: 5,156). The first build (``top-r13-b1``, 1cfd6f9) with a lead target of 1.0 ns placed eight delay stages (lead 0.978 to 1.017 ns in the final database) and met 8.0 ns at every stage of the flow, +0.121 ns after the fix stage. Sign-off's timing gave +0.047 ns (``top-r13-s1``, ``--only slack,electrical``), on the write data into bank 3 through a lane queue's head select.

.. code-block:: text

   Startpoint: u_reassembly.g_queue[3].u_queue.read_index[1]$_DFFE_PN0P_
   Endpoint: u_reassembly.u_bank3.u_macro                          0.0467   slack (MET)
   Startpoint: u_reset.u_core_sync.delay_n[4]$_DFF_P_
   Endpoint: u_reassembly.capture_data[44]$_DFF_PN0_               0.6467   slack (MET)

The bank outputs had +0.34 ns in the flow, so the second build (``top-r13-b2``, 5bf66f4) moves 0.1 ns from them to the inputs with a lead target of 0.9 ns (0.946 ns after the tree, 1.024 to 1.067 ns in the final database). Sign-off's timing then gave +0.093 ns setup and +0.094 ns hold (``top-r13-s2``).

.. list-table::
   :header-rows: 1

   * - Class (top, final database of ``top-r13-b2``)
     - Setup in the flow
     - Worst path
   * - arbitration into the banks
     - +0.093 ns
     - ``g_queue[0].u_queue.count[1]`` to ``u_bank3`` ``A_DIN[19]``
   * - bank outputs into the capture registers
     - +0.362 ns
     - ``u_bank1`` ``A_DOUT[34]`` to ``capture_data[98]``
   * - clock gate enables
     - +0.556 ns
     - ``u_reset.u_core_sync.block`` to a copy of the gather gate of lane 1
   * - ``m_axis_tready`` into the output path
     - +2.812 ns
     - ``m_axis_tready`` to ``u_out.port_select``
   * - control to core
     - +1.195 ns
     - ``u_bridge.access_address[5]`` to ``u_core_regs.cfg_restart[12]``

``m_axis_tready`` now reaches only the output select, the two valid flops and the ``block_out`` flops, and keeps more than 0.99 ns. The reset into the lanes' ``core_rst_n``, which missed by 0.283 ns in the measurement, is buffered by repair and no longer appears among the worst paths.

The flow's global-route report shows a setup figure near -17 ns at the reset pins in every top build, 1.2 included. It comes from the shift constraints, which the stage reads for hold repair before the functional ones, and which leave a 20 ns input delay on the reset pins under the functional one-period bound. The extracted stages that follow read the functional constraints alone.

The top's own checks then found flat timing 0.005 ns short of removal at the fast corner in shift mode, on two endpoints: ``ctrl_rst_n`` through the reset synchronizer's test bypass into the reset pins of the control register file (``aw_address[9]``). Timed flat, the port budgets count from a mean clock arrival that includes the lanes' registers, which can place the input earlier against the control registers than the top's own timing, where the path keeps its margin, does.

.. code-block:: text

   flat: shift fast setup 26.346 ns (tns 0.000), hold -0.005 ns (tns -0.011)
   flat: FAIL shift fast

The third build (``top-r13-b3``, 3952efc) puts three ``sg13g2_buf_1`` ahead of each synchronizer's bypass input, which only shift mode uses. Flat timing then passes at every corner and mode (setup +0.068 ns at the slow corner, hold +0.045 ns in shift at the fast corner), and sign-off's timing gives +0.134 ns setup and +0.113 ns hold (``top-r13-s3``). The bank lead is 0.991 to 1.032 ns in the final database.

.. list-table::
   :header-rows: 1

   * - Top build
     - Bank lead target
     - Flow setup (final)
     - Sign-off setup
     - Sign-off hold
     - Flat hold (shift, fast)
   * - ``top-r13-b1``
     - 1.0 ns
     - +0.121 ns
     - +0.047 ns
     - +0.103 ns
     - not run
   * - ``top-r13-b2``
     - 0.9 ns
     - +0.093 ns
     - +0.093 ns
     - +0.094 ns
     - -0.005 ns
   * - ``top-r13-b3``
     - 0.9 ns
     - +0.130 ns
     - +0.134 ns
     - +0.113 ns
     - +0.045 ns
