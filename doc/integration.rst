Integration notes
=================

Budgerigar-JDEC is handed over as the top ``jdec`` with four placements of the hardened lane ``jdec_lane``. Release 1.0 has two versions: the frozen design and the ECO that takes the late kit update. Release 1.1 adds the error report registers to the top of the ECO by a functional ECO and places the ECO's lane unchanged (section Release 1.1 below). Release 1.2 has the function, ports and registers of 1.1 and draws less power, with both levels built again and clock gates added (section Release 1.2 below). Release 1.3 is the 125 MHz speed grade of 1.2 (section Release 1.3 below). All are rebuilt from the repository by ``make handoff``, which writes the views below into ``build/handoff/frozen``, ``build/handoff/eco``, ``build/handoff/r11``, ``build/handoff/r12`` and ``build/handoff/r13``. The ECO and releases 1.1, 1.2 and 1.3 are the versions for tape-out, because the updated kit bans cells that the frozen design uses. Unless a table gives two columns, a statement holds for every version.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - File
   * - lane
     - abstract (outline, pins on the south edge, obstructions, antenna figures)
     - ``jdec_lane.lef``
   * - lane
     - timing views, each written in a session with only its corner loaded
     - ``jdec_lane_slow.lib``, ``jdec_lane_typ.lib``, ``jdec_lane_fast.lib``
   * - lane, top
     - layout, with the kit's cells and memories merged in (the top also holds the lane's layout)
     - ``6_final.gds``
   * - lane, top
     - routed netlist, without fill
     - ``6_final.v``
   * - lane, top
     - extracted parasitics of the routed layout at each corner (maximum, nominal and minimum RC)
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
   * - lane, top
     - constraints for the functional and the scan shift mode, generated from the project's constraints so that they stand alone
     - ``*.func.sdc``, ``*.shift.sdc``

``make handoff`` reads every view back before it finishes, and fails when one is missing or cannot be read. The timer loads the cells, the memories and the lane's LEF and Liberty at all three corners, links each routed netlist (the top's with four lanes), reads the parasitics of every corner and then each mode's hand-off SDC with no helper present, and reports the worst slacks. An SDC that sources a file or uses a command that the timer does not know fails. The same netlist and parasitics are also timed with the project's own constraints and their helper, and at every corner the worst setup and hold slacks, over all paths and over the paths that start or end at a port, must agree within 1 ps. Each GDS is opened and must have one top cell of its level's name that places its memories, and at the top the four lanes. The logs are in ``build/handoff_logs``.

``make handoff`` hands over release 1.0 (``make handoff-r10``), the top of release 1.1 (``make handoff-r11``) and both levels of release 1.2 (``make handoff-r12``). The 1.1 views in ``build/handoff/r11`` are the top's netlist, parasitics, GDS and hand-off SDCs. Release 1.1 places the ECO's lane unchanged, so its lane views are those in ``build/handoff/eco``, and the read-back uses them.

The lane's timing views carry no port driver, so the parent's driving cell is not counted twice. Each view and each set of parasitics is at its corner's own RC: the slow corner has 1.12 times the nominal wire capacitance and the fast corner 0.88 times. The ECO's views and parasitics are those of the updated kit, with 10% more nominal wire capacitance on Metal1 to Metal5.

The project's constraints source the sign-off command's SDC helper, which counts each port budget from the clock arrival at the register nearest the mean arrival of the port's clock (``at_mean_arrival``). The hand-off SDCs are generated from them and source nothing. The place-and-route tool opens the level's final database with the parasitics of all three corners, reads the constraints with the helper, and writes each reference that the helper measured as the clock pin of the register that it chose (``-reference_pin``). The helper propagates the clocks once the tree is built, and the hand-off SDC sets the same propagation itself. With three corners loaded, the helper takes the register whose largest distance from the mean over the corners is smallest, so one file serves every corner. The first lines of each file name the constraints, the database and the script that wrote it (``flow/lib/handoff_sdc.tcl``).

Placing the design
------------------

The top's die is 3,211.44 x 2,411.64 um. The stream, register, interrupt, clock, reset and scan pins are on the west edge at the spine's height, and the coefficient pins on the east edge. Signals are routed on Metal1 to TopMetal1.

The lane's die is 1,570.2 x 842.94 um and starts 0.18 um east of its origin, so its abstract is 1,570.38 um wide. Every signal pin is on Metal4 on the south edge. The lane is only placed inside this top, lanes 0 and 1 as R0 in the north row and lanes 2 and 3 as MX in the south row, 25 um apart within a row.

Every signal pin of the lane's abstract carries the antenna figures of the lane's own layout. An input gives the gate area of the cell that it drives inside the lane and the diffusion of the lane's port diode (2.0154 um2), and an output the diffusion of its driver (0.7086 um2). OpenROAD's antenna check reads them, so a parent's check sees every wire that ends at a lane pin or starts from one. The top also puts a diode beside each lane input and beside each gate that a lane output drives. A lane pin is on Metal4, so a top gate that a lane drives is joined to the lane's driver only once Metal4 is made, and its lower wires are unprotected until then. A parent that routes to the lane pins on its own must do the same for the gates that lane outputs drive.

Power and static drop
---------------------

The 3% static drop of the specification is shared as 1.5% to the top, from its supply pins to the lane pins, and 1.5% to each lane, from its pins to its cells.

The top's supply pins are the ends of its TopMetal2 straps at the west and east edges, every 60 um from y = 42.68 um for VSS and from y = 72.68 um for VDD. A parent's TopMetal2 straps must continue them, except between y = 865.62 and 1,546.02 um, where the signal pins are. Sign-off feeds each net at the 56 points where such straps meet the top's TopMetal1 ring, away from the spine.

The lane's supply pins are its TopMetal1 straps, 20 of VDD from x = 69.32 um and 21 of VSS from x = 31.52 um, at a pitch of 75.6 um. The top's TopMetal2 straps join them only where they cross, at the top's TopMetal1 to TopMetal2 vias, and the lane's sign-off feeds each net at exactly those points. A lane placed R0 has y = y(top) - 1,546.02 um, and one placed MX has y = 865.62 um - y(top), so the rows of crossings depend on the orientation.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Lanes
     - VDD rows, y (um)
     - VSS rows, y (um)
     - Points, VDD and VSS
   * - R0
     - north row, at y = 1,546.02 um
     - 26.66 to 806.66 (14)
     - 56.66 to 776.66 (13)
     - 280 and 273
   * - MX
     - south row, at y = 22.68 um
     - 13.28, then 72.94 to 792.94 (14)
     - 42.94 to 822.94 (14)
     - 280 and 294

Rows are 60 um apart. The next VSS strap above an R0 lane, at 836.66 um, passes beyond the straps' ends at 831.82 um. The lowest VDD strap over an MX lane, at 12.94 um, overlaps the straps only above their ends at 11.12 um, so its points lie at 13.28 um. Both sets were run on the frozen and the ECO lane, and their drops differ by at most 0.0002%. Each configuration holds the set that gives its larger drop (R0 for the frozen lane, MX for the ECO), and the table below gives that figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Frozen
     - ECO
   * - top, from its supply pins
     - 1.5%
     - 0.964% (``top-r1``)
     - 0.986% (``top-eco-r1``)
   * - lane, from the crossings of the top's straps
     - 1.5%
     - 0.041% (``lane-r2``)
     - 0.037% (``lane-eco-r2``)
   * - top and lane
     - 3%
     - 1.005%
     - 1.022%

Clocks and timing
-----------------

``core_clk`` (8.695 ns) and ``ctrl_clk`` (17.39 ns) must come from one source with rising edges aligned, because the paths between them are timed at one core period. No other relation is allowed. The top's two trees are balanced to each other at the crossing registers. The lanes' registers lie behind each lane's clock pin by the latency that its timing views give, and the top's tree reaches the lane pins early by about as much, so the lanes' registers are clocked close to the top's.

The figures below are the mean clock arrivals at the registers from the level's clock pin, as the sign-off runs measured them.

.. list-table::
   :header-rows: 1

   * - Clock arrival (ns)
     - Slow
     - Typical
     - Fast
   * - top ``core_clk``, frozen
     - 2.386
     - 1.548
     - 1.061
   * - top ``ctrl_clk``, frozen
     - 2.396
     - 1.482
     - 0.993
   * - lane ``core_clk``, frozen
     - 1.654
     - 1.033
     - 0.686
   * - top ``core_clk``, ECO
     - 2.439
     - 1.572
     - 1.073
   * - top ``ctrl_clk``, ECO
     - 2.404
     - 1.487
     - 0.995
   * - lane ``core_clk``, ECO
     - 1.698
     - 1.061
     - 0.703

The register skew is 0.196 ns at the top and 0.063 ns in the lane for the frozen design, and 0.223 ns and 0.073 ns for the ECO (``top-r1``, ``lane-r1``, ``top-eco-r1``, ``lane-eco-r1``).

The design is signed off at the slow, typical and fast corners with 5% on-chip variation, in the functional and the scan shift mode. Timing across the levels was also checked flat, with every lane read from its own netlist and parasitics. The hold margins seen there are small (0.028 ns for the frozen design and 0.034 ns for the ECO, both at the fast corner in shift mode), so a changed parent clock must be checked flat again.

Port budgets
------------

Each budget is the time that the outside world takes, counted from the mean clock arrival at the top's registers of the port's clock. Minimum input and output delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional (8.695 or 17.39 ns)
     - Scan shift (50 ns)
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid`` in, ``s_axis_tready`` out
     - ``core_clk``
     - 3.9 ns
     - 20 ns
   * - ``m_axis_tready`` in, ``m_axis_tdata``, ``tuser``, ``tlast``, ``tvalid`` out
     - ``core_clk``
     - 3.1 ns
     - 20 ns
   * - ``s_axil_*`` in and out, ``irq``
     - ``ctrl_clk``
     - 8.7 ns
     - 20 ns
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - ``core_clk``
     - 3.9 ns
     - 20 ns
   * - ``core_rst_n``, ``ctrl_rst_n``
     - none
     - asynchronous, one core period to the synchronizers, no hold check
     - 20 ns, as tester inputs (``test_mode`` bypasses the synchronizers)

In the functional mode ``scan_en`` and ``test_mode`` are held low, and in the shift mode both are high. The lane's own ports are budgeted 2.5 ns on each side of the boundary (0.3 ns minimum) in the functional mode and 20 ns in the shift mode. They are internal to the top.

Resets
------

Each reset pin is sampled by its own domain's clock, and the internal reset is asserted as well as released on a clock edge (specification, section Resets), so both clocks must run while a pin is low. The ports, ``irq``, the AXI4-Lite readies and valids, ``s_axis_tready`` and ``m_axis_tvalid`` among them, are undefined from power-up until the third edge that samples the pin low. ``core_rst_n`` must stay low for at least 6 ``core_clk`` cycles (52.2 ns) and ``ctrl_rst_n`` for at least 4 ``ctrl_clk`` cycles (69.6 ns), with the clocks running. Either may be asserted alone. A core reset aborts the scan, and the bank clear that follows it takes 512 core cycles before ``STATUS.READY`` rises. A control reset alone lets a running scan finish. The sequences are given in the specification, section Resets.

Scan
----

Scan shift runs at 20 MHz on both clock pins with ``scan_en`` high. Chains 0 to 7 run from ``scan_in[i]`` through the top's own ``core_clk`` flops and then chain i of lanes 0, 1, 2 and 3, and chain 8 holds the ``ctrl_clk`` flops. ``test_mode`` bypasses the reset synchronizers. Both inputs must be held low in functional operation. The ECO resizes flops in place and keeps every chain as it was. In release 1.2 ``scan_en`` also opens every clock gate, so shift clocks every register, and the chains are stitched again by place in the same plan of chains and ports.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
   * - 0 to 6
     - 2,528 (616 of the top's and 478 in each lane)
   * - 7
     - 2,533 (617 of the top's and 479 in each lane)
   * - 8
     - 146

ECO changes
-----------

The ECO resizes every banned instance to its drive-2 twin, replaces the delay cells with buffers, repairs the clock leaves, setup and hold under the updated RC, and reroutes what moved. The lane's outline, pins and memory placements are those of the frozen lane. The counts are sign-off's, against the frozen database of the same level.

.. list-table::
   :header-rows: 1

   * - Level
     - Resized
     - Added
     - Removed
     - Moved
     - Cell area (um2)
     - Power (mW)
   * - lane (``lane-eco-r1``)
     - 4,620
     - 608
     - 349
     - 3,952
     - 419,939 to 429,826 (+2.4%)
     - 22.55 to 22.80
   * - top, own cells (``top-eco-r1``)
     - 7,033
     - 3,268
     - 168
     - 4,905
     - 564,235 to 594,909 (+5.4%)
     - 143.8 to 145.5

Release 1.1
-----------

Release 1.1 is the kit-update top with the error report registers added by a functional ECO (the specification, section Release 1.1). The lanes are the ECO's lanes, unchanged, so their abstract, timing views, netlist, parasitics and GDS stay as handed over for the ECO. An integrator takes again the top's netlist, its parasitics at the three corners, its GDS and its two hand-off SDCs, all in ``build/handoff/r11``. The top has no abstract or timing view of its own, and its outline, pins, pin order, port budgets, clocks, resets and supply feed are those of the ECO.

The counts are sign-off's, against the kit-update top (``top-r11-r1``). Beyond the 14 cells resized and the 6 moved, every start cell keeps its size and place, the start's clock buffers, reset hold buffers and bank input drivers among them. The new leaf buffers hang on existing tree nets.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - cells added: 869 gates of the copied cones, 67 scan flops, 8 clock leaf buffers, 327 hold buffers and 42 buffers from repair
     - 1,313
   * - cells removed: gates of the old cones that drive nothing after the ECO
     - 483
   * - cells resized by repair
     - 14
   * - cells moved by legalization beside those that repair sized
     - 6
   * - nets routed again
     - 2,891

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update top (``top-eco-r1``)
     - Release 1.1 top (``top-r11-r1``)
   * - cell area of the top's own cells (um2)
     - 594,909
     - 605,828 (+1.8%)
   * - power on the workload (mW)
     - 145.5
     - 146.0
   * - setup slack, slow corner (ns)
     - +0.284
     - +0.215
   * - hold slack (ns)
     - +0.096
     - +0.117
   * - hold buffers, share of the cell area
     - 3.53%
     - 3.89%
   * - static drop of the top, and with the ECO lane's (limit 3%)
     - 0.986%, 1.022%
     - 0.991%, 1.028%

The 67 new flops are scan flops on ``core_clk``. 59 take a clock from the eight new leaf buffers (``eco11_clock_leaf_0`` to ``_7``), and 8 hang on existing leaves that had fewer than eight sinks. Each new flop entered a ``core_clk`` chain directly ahead of the top register nearest to it, so chains 0 to 6 gained 9 flops each and chain 7 gained 4, and the new flops of a chain stand together.

.. list-table::
   :header-rows: 1

   * - Chain
     - New flops
     - Ahead of
   * - 0
     - 9 of ``u_core_regs`` (``error_blocks``, ``first_error``, ``last_error``)
     - ``u_port2.lane_ivl_data[21]``, ``u_port2.lane_ivl_data[20]``
   * - 1
     - 9 of ``u_core_regs``, with ``first_valid``
     - ``u_core_regs.cycle_high[3]``, ``u_core_regs.scan_cycles[30]``
   * - 2
     - 9 of ``u_core_regs``
     - ``u_core_regs.arith_cond[15]``
   * - 3
     - 9 of ``u_core_regs``
     - ``u_bridge.rdata_held[28]``, ``u_core_regs.arith_cond[11]``
   * - 4
     - 9 of ``u_core_regs``
     - ``u_core_regs.lane_busy0[4]``
   * - 5
     - 9 of ``u_core_regs``
     - ``u_scanner.lost_next[1]``, ``u_scanner.class_lost[0]``
   * - 6
     - 9 of ``u_core_regs``, with ``last_valid``
     - ``u_scanner.class_bytes[9]``
   * - 7
     - 3 of ``u_core_regs`` and ``u_reassembly.block_out_error``
     - ``u_port0.lane_ivl_data[21]``, ``u_reassembly.u_out.entry[139]``

Each flop's chain and successor are listed in ``runs/excerpts/r11_eco_plan.txt``, and the chain order is that of the routed netlist. Chains 0 to 7 are now all 2,537 flops long from ``scan_in`` to ``scan_out`` (2,528, and 2,533 for chain 7, before), and chain 8 is unchanged at 146 (``make own-checks-r11``).

Release 1.2
-----------

Release 1.2 has the function, ports, registers, clocks, resets, port budgets and supply feed of release 1.1, and draws less power (the specification, section Release 1.2). Both levels were built again, so an integrator takes again every view of both levels, all in ``build/handoff/r12``: the lane's abstract and three timing views, both levels' netlists, parasitics at the three corners, GDS and hand-off SDCs. The lane's outline, pins and pin order are those of the ECO lane, and the top's those of the 1.1 top, so 1.2 takes the place of 1.1 without change to a parent. ``VERSION`` reads 0x00010001 as in 1.1, because it gives the release of the register map, so software cannot tell the two builds apart by their registers.

The figures are sign-off's (``lane-r12-r1``, ``top-r12-r1``), against the ECO lane and the 1.1 top of the same rebuild.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO lane
     - 1.2 lane
     - 1.1 top
     - 1.2 top
   * - power on the workload, typical corner (mW)
     - 22.80
     - 12.87
     - 146.0 with its lanes, 54.8 of its own
     - 92.57 with its lanes, 41.09 of its own
   * - cell area (um2)
     - 429,826
     - 441,665
     - 605,828
     - 616,936
   * - setup slack, slow corner (ns)
     - +1.060
     - +0.952
     - +0.215
     - +0.188
   * - hold slack (ns)
     - +0.064
     - +0.060
     - +0.117
     - +0.108
   * - hold buffers, share of the cell area
     - 0.45%
     - 0.37%
     - 3.89%
     - 5.36%
   * - static drop (limit 1.5% a level)
     - 0.037%
     - 0.033%
     - 0.991%
     - 0.818%
   * - clock gates (copies placed)
     - 1 (the tables)
     - 33 (104)
     - none
     - 64 (130)

Power at the workload by group, from the release runs' databases, parasitics and activity (``make power-groups``):

.. list-table::
   :header-rows: 1

   * - Group (mW, typical corner)
     - Lane 1.1 (``lane-eco-p1``)
     - Lane 1.2 (``lane-r12-r1``)
     - Top's own 1.1 (``top-r11-p1``)
     - Top's own 1.2 (``top-r12-r1``)
   * - clock tree buffers and wires
     - 3.45
     - 2.88
     - 8.37
     - 6.74
   * - register clock pins
     - 13.74
     - 4.36
     - 24.35
     - 12.20
   * - register data
     - 0.88
     - 0.88
     - 2.24
     - 2.41
   * - logic
     - 1.72
     - 1.76
     - 3.08
     - 2.96
   * - leakage
     - 0.005
     - 0.006
     - 0.008
     - 0.008
   * - memories
     - 3.00
     - 2.99
     - 16.77
     - 16.77
   * - total
     - 22.80
     - 12.87
     - 54.82
     - 41.09
   * - goal
     - 
     - 19.38
     - 
     - 124.1 with the lanes; 92.57 measured

Every gate is the kit's ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so scan shift clocks every register, and a ``sg13g2_buf_8`` below each copy drives its part of the tree. The registers' clock arrivals spread further than in 1.1, because gated branches are balanced against free ones: the lane's register skew is 0.142 ns and the top's 0.274 ns. The lane's memory lead is 1.374 to 1.380 ns at the slow corner, within 1.0 to 1.5 ns. Flat timing across the levels gives setup +0.156 ns and hold +0.025 ns (shift, fast corner), where a top input's zero hold budget is counted from a mean arrival that includes the lanes' gated registers (``runs/flat_timing.rst``); a changed parent clock must be checked flat again.

Release 1.3
-----------

Release 1.3 is the 125 MHz speed grade of release 1.2 (the specification, section Release 1.3). ``core_clk`` runs at 125 MHz (8.0 ns) and ``ctrl_clk`` at 62.5 MHz (16.0 ns), from the same source with rising edges aligned, and scan shift stays at 20 MHz. Function, ports, registers, resets, the port budgets in nanoseconds and the supply feed are those of 1.2. The lane's outline, pins and pin order are those of the 1.2 lane, and the top's those of the 1.2 top, so 1.3 takes the place of 1.2 without change to a parent. Both levels were built again, so an integrator takes again every view of both levels, all in ``build/handoff/r13``. The functional hand-off SDCs are at 8.0 and 16.0 ns, and the shift ones are those of 1.2.

Register accesses take the same number of control cycles as in 1.2, because the control bridge is unchanged. The reset pins must stay low for the same numbers of cycles, which at the faster clocks are 48.0 ns for ``core_rst_n`` (6 core cycles) and 64.0 ns for ``ctrl_rst_n`` (4 control cycles), and each reset pin is bounded by one core period, 8.0 ns, to its synchronizer. A finished block that is next in order still leaves within 6 core cycles. The beats, ``m_axis_tuser`` and ``m_axis_tlast`` leave in the order of 1.2, and the cycle in which a beat is offered can differ from 1.2 by a few cycles. ``VERSION`` reads 0x00010001, so software cannot tell the speed grades apart by their registers.

The figures are sign-off's (``lane-r13-r1``, ``top-r13-r1``), against the release 1.2 runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 lane
     - 1.3 lane
     - 1.2 top
     - 1.3 top
   * - clock
     - 115 MHz
     - 125 MHz
     - 115 and 57.5 MHz
     - 125 and 62.5 MHz
   * - power on the workload, typical corner (mW)
     - 12.87
     - 14.03
     - 92.57 with its lanes
     - 100.04 with its lanes
   * - cell area (um2)
     - 441,665
     - 443,554
     - 616,936
     - 632,740
   * - setup slack, slow corner (ns)
     - +0.952
     - +0.323
     - +0.188
     - +0.134
   * - hold slack (ns)
     - +0.060
     - +0.059
     - +0.108
     - +0.113
   * - hold buffers, share of the cell area
     - 0.37%
     - 0.47%
     - 5.36%
     - 3.23%
   * - static drop (limit 1.5% a level)
     - 0.033%
     - 0.041%
     - 0.818%
     - 0.797%
   * - memory clock lead, slow corner
     - 1.374 to 1.380 ns
     - 1.302 to 1.307 ns
     - none
     - 0.991 to 1.032 ns at the banks

The top's banks hang on a clock branch of their own and lead the top's registers by 0.99 to 1.03 ns at the slow corner in the final database (0.95 ns when the tree was built), so a flat timing of the banks' paths must use the top's own tree. The lane's memories lead its registers by 1.30 ns, within the speed grade's window of 1.15 to 1.70 ns.

Release 1.4
-----------

Release 1.4 adds the monochrome derivative beside the full block (the specification, section Release 1.4). Its top is ``jdec_mono`` and its lane ``jdec_lane_mono``, with the ports, clocks, resets, register access latency and port budgets of 1.3 at 125 MHz and 62.5 MHz, and its views carry these names, so that both products can sit in one library. Its views are in ``build/handoff/mono`` (``make handoff-mono``), in folders ``jdec_lane_mono`` and ``jdec_mono``: GDS, LEF of the lane, Liberty at the slow, typical and fast corners, netlist, parasitics at each corner and SDC by mode.

It is not a drop-in for the full block. An integrator must take the following into account:

- The outlines are smaller: the lane is 1,497.72 x 790.02 um and the top 3,066.48 x 2,305.8 um (1.3: 1,570.2 x 842.94 and 3,211.44 x 2,411.64 um).
- The top's pins keep their 1.3 sides, order, layer (Metal3) and 2.94 um pitch, but sit 52.92 um lower with the shorter spine. The 170 west pins run from y = 903.00 to 1,399.86 um and the 70 east pins from y = 1,050.00 to 1,252.86 um (1.3: 955.92 to 1,452.78 and 1,102.92 to 1,305.78 um). The lanes' 202 pins stay on their south edges on Metal4, from x = 40.02 to 1,075.86 um.
- Software tells the products apart by ``FEATURES`` at 0x080, which reads 1 on the derivative and 0 on the full block. ``VERSION`` reads 0x00010001 on both.
- A driver must not select DC or AC table 1 in a Huffman scan on the derivative, whose ``START`` it then refuses with SLVERR and starts nothing. Writes to tables 1 and 3 end in OKAY and are dropped. After an arithmetic scan it must write tables 0 and 2 again before the next Huffman scan, because an accepted arithmetic ``START`` makes them invalid (the interface, section Two resident tables).

The supply feed follows the same rules as 1.3 at the new sizes. The top's TopMetal2 straps run every 60 um from y = 42.68 um (VSS) and 72.68 um (VDD) and end at the west and east edges, except between y = 812.70 and 1,493.10 um, where the spine's signal pins stand, so sign-off feeds each net at 52 points of the ring. The north-row lanes are placed R0 at y = 1,493.10 um and the south-row lanes MX at y = 22.68 um. The lane's feed points, where the top's straps cross its TopMetal1 straps, are generated from the routed layouts by ``make mono-supply``, one set for each row (247 VDD and 260 VSS points each). Both sets were run, and the lane's sign-off takes the MX set, which gives the larger drop (0.0350% against 0.0349% on VSS).

The figures are those of the release runs (``lane-mono-r1``, ``top-mono-r2``), against the 1.3 release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 lane
     - Derivative lane
     - 1.3 top
     - Derivative top
   * - die (um)
     - 1,570.2 x 842.94
     - 1,497.72 x 790.02
     - 3,211.44 x 2,411.64
     - 3,066.48 x 2,305.8
   * - power on the workload, typical corner (mW)
     - 14.03
     - 13.04
     - 100.04 with its lanes
     - 95.39 with its lanes
   * - cell area (um2)
     - 443,554
     - 385,645
     - 632,740
     - 658,052
   * - setup slack, slow corner (ns)
     - +0.323
     - +0.419
     - +0.134
     - +0.249
   * - hold slack (ns)
     - +0.059
     - +0.068
     - +0.113
     - +0.154
   * - hold buffers, share of the cell area
     - 0.47%
     - 0.50%
     - 3.23%
     - 6.59%
   * - static drop (limit 1.5% a level)
     - 0.041%
     - 0.035%
     - 0.797%
     - 0.775%
   * - memory clock lead, slow corner
     - 1.302 to 1.307 ns
     - 1.159 to 1.163 ns
     - 0.991 to 1.032 ns at the banks
     - 0.819 to 0.864 ns at the banks

The lane's memories lead its registers by 1.16 ns at the slow corner, within the derivative's window of 0.65 to 1.80 ns, and the top's banks by 0.82 to 0.86 ns on their own branch, within the top's window of 0.75 to 1.3 ns. The top's cell area is 4% above 1.3's, mostly hold buffers from the repair of shift-mode hold at the inputs (``runs/mono_closure.rst``).


Release 1.5
-----------

Release 1.5 has two layouts of the full block at 125 MHz (the specification, section Release 1.5). The base is release 1.3 with spare clusters in both levels. Its function, ports, registers, clocks, resets, port budgets, outlines, pins, pin order and supply feed are those of 1.3, so the base takes the place of 1.3 without change to a parent. Both levels were placed and routed again, so an integrator takes every view of both levels again, from ``build/handoff/r15`` (``make handoff-r15``): GDS, netlist, parasitics at each corner and SDC by mode of ``jdec_lane`` and ``jdec``, the lane's LEF and Liberty at the slow, typical and fast corners, and the top's own LEF and Liberty for a parent that places the block as a macro.

The revision is a metal-only change of the base's top, on the base lane, which it places unchanged. An integrator takes again only the top's metal masks and views, from ``build/handoff/r15_metal``: the GDS, netlist, parasitics, SDCs, LEF and Liberty of ``jdec``, with the ECO note (``eco_note.rst``, from ``eco/release_1_5_note.rst``) and three reports beside them. ``mask_list.txt`` lists the GDS layers that changed, Metal1 to Metal5 and Via1 to Via4, so those nine masks are ordered and every other mask of the base is used again, TopVia1, TopMetal1, TopVia2 and TopMetal2 among them. ``metal_eco.rpt`` lists the seven spare cells used with their places and the 35 nets rerouted with their lengths, and ``spare_inventory.txt`` the spare cells and diodes left for a later revision. The lane's views stay those of the base. The top's LEF holds the same lines as the base's, in another order (the supply pins come first), because the outline, pins and obstructions did not change. Its Liberty is written from the revision's own extraction, so its tables differ from the base's in the last digits.

The figures are those of the release runs (``lane-r15-r1``, ``top-r15-r1``, ``top-r15-metal-r1``), against the 1.3 release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 lane
     - 1.5 lane
     - 1.3 top
     - 1.5 base top
     - 1.5 revision
   * - setup slack, slow corner, 8.0 ns (ns)
     - +0.323
     - +0.256
     - +0.134
     - +0.294
     - +0.294
   * - hold slack (ns)
     - +0.059
     - +0.062
     - +0.113
     - +0.112
     - +0.112
   * - power on the workload, typical corner (mW)
     - 14.03
     - 14.27
     - 100.04 with its lanes
     - 101.18 with its lanes
     - 101.18 with its lanes
   * - static drop (limit 1.5% a level)
     - 0.041%
     - 0.038%
     - 0.797%
     - 0.811%
     - 0.811%
   * - cell area (um2)
     - 
     - 455,142
     - 
     - 651,016
     - 651,016
   * - scan flops, chains
     - 3,825 in 8
     - 3,852 in 8
     - 
     - 5,409 in 9
     - 5,409 in 9
   * - ``VERSION``
     - 0x00010001
     - 
     - 0x00010001
     - 0x00010001
     - 0x00010002

The spare cells are named ``spareNN_ROLE`` in both levels and must be kept by any later flow step that removes unloaded logic. Their inputs are tied low through the nets ``spareNN_lowK``. The spare flops are scan flops in the chains, so the chains are longer than in 1.3: 481 or 482 flops in each of a lane's eight chains, and 657 or 658 top flops ahead of the four lanes' segments in chains 0 to 7 of the top (2,581 or 2,586 flops from ``scan_in`` to ``scan_out``), with 148 in chain 8. The chain order is that of the routed netlist, and a revision keeps every chain as it is.

The revision reads ``VERSION`` 0x00010002 and adds ``SCAN_MODE`` bit 4 (the interface, section Extra mask). Software that writes ``SCAN_MODE`` with bit 4 set on the base or on 1.3 sees it read back as 0 there, and an EXTRA condition raises ``STATUS.ERROR`` as before.

Release 1.6
-----------

Release 1.6 changes one rule of the lane's Huffman decoder in both products (the specification, section Release 1.6): a code that matches no entry once the interval's data has ended raises ``SHORT``, not ``CODE``. Ports, registers, ``VERSION``, ``FEATURES``, clocks, resets, port budgets, outlines, pins, pin order and supply feed are those of the release that each product takes it from, so software cannot tell 1.6 apart by its registers.

Each product's top is its released layout, unchanged, with the new lane in its four places. An integrator takes again the lane's views and every GDS, and keeps the top's netlist, parasitics and SDCs, which are those of 1.5 and 1.4 but for the lane's timing views. ``make handoff-r16`` writes both products' views, with the ECO note (``eco_note.rst``, from ``eco/release_1_6_note.rst``) and its reports beside them.

- ``build/handoff/r16``: the full block, ``jdec_lane`` and ``jdec``, with the top's own LEF and Liberty. The lane is a metal-only change of the 1.5 base lane, so only Metal1 to Metal5 and Via1 to Via4 are ordered again (``mask_list_lane.txt`` for the lane alone, ``mask_list.txt`` for the top with its lanes). ``metal_eco.rpt`` gives the spare cell used and the six nets rerouted, and ``spare_inventory.txt`` the spares left.
- ``build/handoff/r16_mono``: the derivative, ``jdec_lane_mono`` and ``jdec_mono``. Its lane gained 86 cells and lost 2 in a functional ECO, so every mask of the lane is new. ``eco_plan.txt`` and ``eco_removed.txt`` list the cells.

The lane's LEF keeps the outline, pins and obstructions of its release. On the derivative the antenna figure of ``scan_in[1]`` at Via4 fell from 0.80 to 0.60, because the lane's wiring to that pin was routed again. The scan chains keep their order and length.
