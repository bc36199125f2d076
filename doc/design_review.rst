Design review
=============

The architecture was reviewed twice against the requirements before the design work (findings R and S). The closure of the frozen design and its ECO (C), the hand-off of release 1.0 (H), the error report of release 1.1 (E) and the power recovery of release 1.2 (P) were reviewed later. Every finding below gives its failing case, its severity, the change made or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1, busy counters on the control clock
     - A lane busy in every core cycle is sampled on every second core edge. A workload of 65,536 busy cycles reads about 32,768, which sets the limit at 9,830 cycles, below the output port's own 16,384.
     - high
     - Each lane's busy cycles are counted on ``core_clk`` in the dispatcher, and the host reads a held snapshot through the bridge.
     - bench run +test=workload (the sum of ``LANE_BUSY0`` to ``LANE_BUSY3`` equals the model's 90,656)
   * - R2, Huffman cycle B after the table RAM
     - The RAM answers at 6.5 ns (6.8 ns with OCV). A byte select, the size fan-out, a four-stage shifter and the load select after it miss a 1.98 to 2.17 ns budget at a 0.8 to 1.0 ns clock lead by 0.06 to 0.26 ns.
     - high
     - Two 16-bit entries a word with size and run pre-decoded at load, the halfword select known from cycle A, the size stored and applied to the window in the next cycle, next-table candidates prepared before the RAM answers, and a 1.2 ns lead (1.0 to 1.5) on the lane's macro clocks.
     - lane placement timing at the slow corner with the lead as an ideal latency, then the lane's sign-off timing with the built tree
   * - R3, reorder slot reused while its block leaves
     - With all 128 slots full and ``m_axis_tready`` low after beat 1, a release at the block's first beat lets a lane drain block r + 128 into slot r, and beats 2 to 15 of block r are overwritten.
     - high
     - The release limit advances, and the slot is freed, only after the block's last beat has been read from its bank.
     - bench run +test=slots_full, Murphi message model
   * - R4, short last interval, lost RST marker and truncated scan
     - A 200 x 200 12-bit scan at Ri 16 ends with a one-block interval, and decoding the padding sends 15 error blocks for a valid file. A lost RST3 merges two intervals and shifts every later block by 16, and ``tlast`` without EOI leaves a lane waiting forever.
     - high
     - The host writes the MCU count, interval i holds min(S, N - iS) blocks, Ri 0 makes one interval, intervals are numbered from the RST index, a lost interval and every interval missing at ``tlast`` complete as error blocks, and exactly N blocks leave.
     - bench runs +test=intervals (``short_last``, ``ri0``) and +test=errors (``lost_rst``, ``no_eoi``)
   * - R5, bridge replays or invents a transfer at a reset
     - A core reset alone clears the core's copy of the request toggle while the control side still holds 1, so the last write (``START``) repeats. A control reset alone drops the toggle, and the core performs a write of address 0 and data 0 in the middle of a scan.
     - high
     - Each domain blocks its end of the bridge while the other is in reset and clears it, and a core-domain access during a core reset ends in SLVERR without reaching the core.
     - bench runs +test=reset_core, +test=reset_ctrl and +test=reset_both
   * - R6, descriptor queue overflow with tiny intervals
     - An 8-bit flat image at Ri 1 has three bytes an interval with its marker, so 1.33 intervals arrive a cycle, and word credits alone allow 512 one-word intervals into a lane that keeps far fewer descriptors.
     - high
     - A descriptor credit for each lane beside the word credit, and a descriptor queue of 16.
     - bench run +test=intervals (``ri1`` at full stream rate), the dispatcher's credit-bound assertions
   * - R7, bank writes collide with the reader
     - The reader takes beat b from bank b mod 4 in every cycle, and a lane writing beat j to bank j mod 4 every four cycles meets it on every beat. With one gather word a lane falls to 5 cycles a beat, 80 a block, and a scan takes 20,480 cycles against a limit of 19,661.
     - high
     - Four gathered beats are queued for each lane in the top, which covers the credit loop, the reader goes first and the lanes take turns.
     - Murphi pipeline model, bench run +test=workload (throughput ratio)
   * - R8, lanes 1 and 3 miss the 6-cycle release
     - The drain pins of lanes 1 and 3 lie 1,000 um or more from a central gather, so a spine register adds a stage and the count reaches 7 or 8.
     - high
     - A block is finished when the top has taken its last coefficient into the lane-boundary register, the gather sits at each lane's drain pins, the slot flag is set with the bank write, and the count is fixed in the specification.
     - assertion of the 6-cycle release in the reassembly RTL, in every bench run; Murphi pipeline model
   * - R9, fixed 64-cycle drain of sparse blocks
     - In a slice whose top 8 block rows are flat (2 symbols) and the rest hold 42 symbols, a mean of 32, each lane spends 3,584 cycles draining flat blocks and needs 19,712 cycles against a limit of 19,661.
     - medium
     - The drain sends only the written positions, so a block drains in as many cycles as it has coefficients.
     - bench runs +test=workload and +test=sparse_dense (cycles against the model's bound)
   * - R10, lane area underestimated
     - 3,520 scan flops at 63.5 um2 take 223,520 of 330,000 um2 and leave 7.9 um2 for each other cell. At 11 um2 a cell the lane is 372,000 um2, and 1,420 x 820 um is 59.3% used.
     - medium
     - The lane outline is 1,520 x 812 um (1.23 mm2) for 56%, checked against the first synthesis (19,411 cells, 3,672 registers).
     - the lane's floorplan target check on the synthesized netlist (utilization 0.50 to 0.62 of the core)
   * - R11, spine too low for the banks and links
     - The 2 x 2 bank group, 1,569 um wide, covers the whole pin edge of lanes 1 and 3, and a 515 um spine leaves 132 um for the central channel and both link gaps, against about 280 nets across the group and 175 boundary signals a lane.
     - medium
     - A 650 um spine with the bank group, its central channel and 110 um link channels above and below, and a die of about 3,111 x 2,321 um.
     - global route of the top with no overflow
   * - R12, ECO cannot swap cells in place
     - Every banned cell is 0.48 to 2.88 um narrower than its drive-2 twin and almost every flop is drive 1, so legalization moves cells in most rows, and the clock leaves, the lead and hold must close again.
     - medium
     - The ECO resizes, legalizes with the outline, pins and macros fixed, repairs clock leaves, setup and hold, and reroutes what moved. The lane's free area carries the growth.
     - ECO sign-off runs at both levels and the check of the frozen outline, pins and macro placements
   * - S1, unwritten beats keep an older block's data
     - Block 0 fills all 16 beats of slot 0 and leaves, then block 128 reuses the slot with only a DC coefficient and beats 1 to 15 still hold block 0's values. A written mask per beat costs 2,048 flops, and writing 15 zero beats first breaks the 6-cycle start.
     - high
     - Every bank word is written back to zero in the cycle after it is read, the slot is freed after its last clear, and all banks are cleared after a core reset before ``READY`` rises.
     - bench runs +test=workload and +test=slots_full (every slot reused by sparse blocks), +test=reset_core (a scan after the reset); Murphi message model
   * - S2, a reset of one domain disturbs the other
     - With the request toggle at 1, a control reset alone drops it asynchronously, and the core samples the change as a synchronous crossing and performs a write nobody made before its view of the reset arrives. Clearing asynchronously instead lets live flops sample a change at any time, and a core reset alone does the same to the acknowledge.
     - high
     - Each pin is synchronized in its own domain, the own ports and the other domain's end of the bridge are blocked first, and the internal reset is asserted from a flop 3 core or 1 control cycle later. The delay is part of the minimum reset length.
     - bench runs +test=reset_ctrl and +test=reset_core, +test=reset_both (control reset at every cycle of a write's transfer, both pins at the minimum length from a random state)
   * - S3, bytes between EOI and ``tlast`` taken as the next scan
     - EOI ends in byte 3 of a beat and a lone 0x00 pad follows in the ``tlast`` beat. A scanner that stops at EOI leaves the pad for the next scan, which then ends at ``tlast`` without EOI, and the real data lands in the scan after.
     - high
     - One packet per scan. Everything after EOI through the ``tlast`` beat is discarded, and ``DONE`` waits for both ``tlast`` and the last coefficient beat.
     - bench run +test=errors (``eoi_pad``)
   * - S4, a scan ending during a control reset is never reported
     - The last block leaves while the control domain is in reset, the done event crosses as a handshake that the reset holds cleared, and after the reset ``DONE`` reads 0 and ``irq`` stays low. An error in the same period is lost too.
     - high
     - ``DONE`` and ``ERROR`` are levels in the core domain, held until the host clears them and sampled by the register file in every control cycle.
     - bench run +test=reset_ctrl
   * - S5, air blocks make the workload output-bound
     - 256 air blocks (2 symbols), 512 dense blocks (62) and 256 air blocks average 32 symbols, a limit of 19,661 cycles. The dense blocks alone take 15,872 cycles and the last 256 blocks 4,096 more at the output, at least 19,968.
     - medium
     - The workload holds 44.3 symbols a block with air only in the corners (77 blocks). The model's lane, output and window bounds are 22,664, 16,384 and 23,499 cycles against the limit of 27,196.
     - bench run +test=workload (throughput ratio), the model's case check, bench run +test=sparse_dense
   * - C1, ECO corners timed at nominal RC
     - The ECO's sign-off configurations gave the slow, typical and fast corners the one updated nominal rule set. On the ECO lane's layout that means 217.7 pF of wire at every corner, where the frozen design's scaling gives 243.9 pF at the slow corner and 191.6 pF at the fast one, so the ECO's setup was timed on lighter wires and its hold on heavier wires than the frozen design's.
     - high
     - The kit update writes maximum, nominal and minimum extraction rules, and the ECO's configurations give each corner its own set.
     - ``lane-e5`` and ``top-e4`` (the corners check names each corner's rule set), ``lane-eco-r1`` and ``top-eco-r1``
   * - C2, nominal RC in the flow's extraction and views
     - The flow's layer RC and every extraction (setup fix, final stage, lane views, flat timing) were at nominal RC at every corner, so the lane's slow and fast views carried nominal wires into the top's sign-off and flat timing. On the routed top of ``top-s7`` the bank enable path read +0.171 ns in sign-off and -0.116 ns in the flow with its extraction scaled by 1.12 and the kit's own Liberty. About 0.13 ns of the gap is the extraction and about 0.16 ns the older Liberty that sign-off read.
     - high
     - The flow's layer RC takes each corner's scale (1.12 slow, 1.0 typical, 0.88 fast), and one extraction writes slow, typical and fast parasitics with the scale in their capacitance unit. The setup fix, the final stage, the lane views and flat timing read them and ``make handoff`` hands them over. Sign-off reads the kit's own Liberty. The setup fix's margin is 0.1 ns. Flat timing at the new RC found hold 0.28 ns short at the reset synchronizers in shift mode, and six hold buffers are now kept ahead of each.
     - ``lane-s7`` and ``top-s8`` (flow setup within 0.05 ns of sign-off on the same endpoint), ``make flat-timing`` and ``make flat-timing-eco``, ``lane-r1`` and ``top-r1``
   * - C3, the top's IR drop fed along every strap
     - The top's static drop was computed with every TopMetal2 shape as a supply pin and read 0.051%, but a parent's straps meet the top's ring only at 56 points a net on the west and east sides. Fed there, the frozen top drops 0.964% and the ECO top 0.986%, worst in the spine between the banks.
     - medium
     - The top's supply pins are the ends of its TopMetal2 straps at the west and east edges, and sign-off feeds the static drop only at the 56 points a net where a parent's straps meet the ring.
     - ``top-s8`` and ``top-e4``, ``top-r1`` and ``top-eco-r1``
   * - C4, throughput not measured on the ECO netlists
     - The workload's throughput ratio was taken on the RTL only. The ECO resizes 4,514 cells of the lane and 6,566 of the top and turns every delay cell into a buffer, and its routed netlists were signed off without a cycle count of the workload on them.
     - medium
     - ``make throughput-check`` runs the workload on the routed netlists of both levels, frozen and ECO, and fails on a ratio above 1.2 or a failing bench. ``make signoff`` runs it on all four databases.
     - ``lane-eco-r1`` and ``top-eco-r1`` (ratio 1.057 on both versions)
   * - C5, four-state check only on the top's RTL
     - The four-state check after reset ran on the top's RTL alone. An unknown that exists only in the netlist, such as one at the select of the control reset synchronizer's bypass, leaves ``s_axis_tready`` and the five ``s_axil_`` handshake outputs unknown in up to all 1,200 cycles after the resets, and the RTL check cannot see it.
     - medium
     - ``make xprop-check-top-netlist`` simulates the top's routed netlist with the lanes' routed netlists through both resets, for the frozen design and for the ECO.
     - ``top-r1`` and ``top-eco-r1`` (9 control outputs known for 1,200 core cycles)
   * - H1, hand-off constraints need the sign-off command
     - The hand-off SDCs of both levels source the sign-off command's SDC helpers and take every port budget's reference from ``at_mean_arrival``. An integrator does not have those helpers, so the constraints cannot be read outside the build machine.
     - high
     - The hand-off SDCs are generated with the reference of every port budget resolved from the final database, then read back with the helpers absent and their slacks compared with those of the original constraints.
     - ``make handoff``
   * - H2, the lane's IR drop fed along its whole straps
     - The lane's static drop (0.040%) was computed with its TopMetal1 straps fed over their whole length, but the top's TopMetal2 straps reach them only at the crossings every 60 um. Fed along every strap, the top itself had read 0.051% where its real feed gives 0.964%.
     - medium
     - The lane's sign-off configurations, frozen and ECO, place the supply sources at the crossings with the top's TopMetal2 straps.
     - ``lane-r2`` and ``lane-eco-r2``
   * - E1, the error event samples the next block's flag
     - ``block_out`` is registered one cycle after the handshake of beat 15, when the beat buffer already shows beat 0 of the next block. With the marker after interval 4 lost (S = 16), blocks 80 to 95 are error blocks, but block 79 is counted, block 95 is missed and ``FIRST_ERROR`` reads 79. A single bad block 47 between good ones reads 46, and the result depends on ``m_axis_tready``.
     - high
     - The reassembly registers the error bit of the block whose last beat is taken, beside ``block_out``, and ``FIRST_ERROR`` loads ``BLOCKS_OUT`` before its increment.
     - bench run +test=error_report (one error block between good ones at full rate and under back-pressure, a lost marker)
   * - E2, a first-error number and a count cannot locate split damage
     - With the markers after intervals 4 and 39 lost in the workload slice, blocks 80 to 95 and 640 to 655 are error blocks, ``FIRST_ERROR`` reads 80 and ``ERROR_BLOCKS`` 32. A host that takes these as blocks 80 to 111 requests 16 good blocks again and misses 640 to 655.
     - medium
     - ``LAST_ERROR`` (0x064) is added and takes the number of every error block.
     - bench run +test=error_report (two separate error regions in one scan)
   * - E3, new cells ignore the flow's keep-outs and the clock tree's fanout
     - The copied read mux and counters are AND-OR logic. Without the top's padding of ``sg13g2_a22oi_1`` and the other padded cells a first route had 404 Metal1 markers, and ``sg13g2_a21oi_2`` left markers that the router did not clear. A clock leaf with eight sinks that takes a new flop has nine, which fails the electrical check.
     - medium
     - The ECO keeps ``sg13g2_a21oi_2`` out, keeps the padding and the ``dont_touch`` cells, and hangs new flops only on ``core_clk`` leaves with fewer than eight sinks or on a new leaf buffer.
     - sign-off of ``jdec_r11`` in ``top-r11-r1`` (checks ``routing``, ``electrical`` and ``frozen``)
   * - P1, gates on the output beat buffer would put ``m_axis_tready`` on a gate enable
     - The 1.1 top's worst setup path runs from ``m_axis_tready`` into the output beat buffer (+0.215 ns). Entries 0 to 2 load on every taken beat, so each entry gate's enable would start at the port and pass several gate levels, while the gate's clock leads the entry flops by 0.45 to 0.65 ns. The buffer shifts in about 68% of the workload's cycles, so its gates would save at most about 0.4 mW.
     - high
     - The beat buffer and every register whose load depends on ``m_axis_tready`` stay ungated.
     - gate list in the specification; sign-off of ``jdec_r12`` (check ``slack``, gating checks included)
   * - P2, gating the slot flags on the bank grant
     - ``complete`` is set on the round-robin grant of a last beat with a slot match. That cone (queue count, head multiplexer, request, grant) was the 1.0 top's worst path and missed by 0.86 ns after the kit update until repaired; as an enable it adds a 7-bit compare and a four-lane OR and loses the gate's lead.
     - high
     - The slot flags open on a valid last queue head with a slot match, or a release match, with ``head_taken`` and the grant in the data input. Four slots share a gate, not two, because two would give groups of eight flops (P5).
     - sign-off of ``jdec_r12`` (check ``slack``); the slot flags' measured saving, 2.43 mW
   * - P3, the lane's clock-pin figure was overstated
     - 3,825 lane registers, 1,120 of them already gated and idle, leave 2,705 ungated flops, about 8.0 mW at 3 uW a flop and not 11 mW.
     - low
     - The estimate was corrected. The measured figure at the typical corner is higher, 13.7 mW for the registers' clock pins with their share of the clock nets.
     - ``runs/power.rst`` (runs ``lane-eco-p1`` and ``top-r11-p1``)
   * - P4, the memory items save nothing
     - The bank enables are on only for the wipe, the clear, a read or a grant, and the lane memories' enables are access strobes.
     - low
     - The memories stay as they are, and the bank clear stays.
     - ``runs/power.rst`` (memory power unchanged, 16.77 mW for the banks)
   * - P5, the drive-1 gate cannot drive a small group
     - ``sg13g2_slgcp_1`` is the kit's only gate, and eight clock pins (23.5 fF before wire) give an output edge above the clock slew limit.
     - low
     - A ``sg13g2_buf_8`` below every gate copy, and groups of at least 16 flops.
     - sign-off of ``jdec_lane_r12`` and ``jdec_r12`` (checks ``electrical`` and ``clocks``)
   * - P6, ``VERSION`` would misreport the release
     - The interface gave bits 15:0 as the minor release number, so a 1.2 part that reads 0x00010001 claims to be 1.1.
     - low
     - ``VERSION`` is the release of the register map. Release 1.2 keeps the map of 1.1 and reads 0x00010001, and the interface and integration notes say that software cannot tell the two builds apart.
     - interface; bench run +test=error_report
   * - P7, a locked bench cannot answer new mutation survivors
     - Gating adds enables whose stuck-at-1 mutants change no output, and the 1.0 survivor of an inverted clock at the table gate shows that the bench does not see gate faults.
     - medium
     - The exact load condition stays in the data input, so an enable stuck open is provably harmless. The equivalence tool proves the 1.2 RTL equal to 1.1 register by register, and the gating faults that the locked bench misses get tests of their own in ``tests/gating``.
     - mutants of ``jdec_lane_r12`` and ``jdec_r12``; ``make r12-equiv-lane``, ``make r12-equiv-top``; ``make gating-check``

Release 1.3
-----------

The 125 MHz speed grade's plan was reviewed once by reading, against the requirements, the reassembly, release latency and bridge sections of the specification, the top's RTL, the pipeline model, the 1.2 run records and the SRAM timing views. Its findings are numbered apart from the architecture's.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1, a skid stage behind the beat buffer makes the release take 7 cycles
     - With the bank write at edge 3, the read at 4, the capture at 5 and the beat buffer at 6, a skid register behind the buffer that loads on registered occupancy puts beat 0 at the port in cycle 7, and the release bound has no cycle to spare.
     - high
     - The two skid entries are the port registers, loaded straight from the capture register when nothing older waits, and the overflow buffer behind them holds only what they cannot take.
     - ``release_within_six``; ``make speed-grade-release`` (single-coefficient blocks at full rate and under back-pressure, 6 cycles; a copy one cycle slower gives 7); the 1.3 pipeline model
   * - S2, four beats in flight no longer give a beat a cycle
     - With the grant a cycle ahead a read holds its count for four cycles, five with a registered take, so four counts give four beats in five or six cycles and a block takes 20 or 24 cycles against 16. The workload's ratio would rise to 1.25 or more.
     - medium
     - The reader counts a read from its grant decision, its bound is six, and the port registers with the overflow buffer hold six beats.
     - throughput on the 1.3 RTL and netlists; ``in_flight_bound`` and ``buffer_bound``; the 1.3 pipeline model and its overflow fault
   * - S3, a registered crossing drops a write sent just before a control reset
     - If the core end registered the request first and compared afterwards, a request whose toggle flips at the control edge where ``ctrl_port_block`` rises would be blocked at the core and its toggle cleared by the reset, so a completed START or table write would be lost. The locked reset sweep accepts either outcome.
     - medium
     - The routed 1.2 top keeps +1.365 ns on the crossing at 8.0 ns, so 1.3 keeps the 1.2 crossing, which decides at the first core edge, and no register is added.
     - ``runs/r13_measure.rst``; ``make speed-grade-reset`` (a START and a register write at every alignment of a control reset, each performed exactly once; a copy blocked one core edge earlier loses the write)
   * - S4, cycle A's figure was not from sign-off, and the lead window no longer protected cycle B
     - Cycle A's margin came from the 1.0 lane's placement with ideal clocks, so it might have had only +0.26 ns at 8.0 ns. Cycle B reaches zero at a lead of about 1.12 ns, so a stage check of 1.0 to 1.5 ns would pass a tree that fails cycle B by up to 0.12 ns.
     - low
     - Cycle A's address path was timed on the routed 1.2 lane at 8.0 ns (+0.378 ns), and the 1.3 lane's lead window is 1.15 to 1.70 ns.
     - ``runs/r13_measure.rst``; the memory lead in every stage report of the 1.3 lane

Release 1.4
-----------

The monochrome derivative's plan was read by two reviewers independently, in one round, against the requirements, the interface's table and register sections, the 1.3 lane RTL (configuration decode and Huffman decoder), the locked bench with its release 1.1 patch, the case files, the run records and the kit's SRAM views. Both found D1 and D3. The lane's area at 56%, the top's 4:3 outline with the 680 um spine, the fit of the lane's north edge, the cell ceiling and the power ceilings gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1, an arithmetic scan overwrites AC table 0, and the full block's rule names the wrong tables
     - The statistics fill words 0 to 159, which on the 256-word RAM are table 0 and symbols 0 to 63 of table 2. A host that reloads tables 0 and 1 after an arithmetic scan leaves table 2 holding statistics bytes, and the next Huffman scan gives wrong coefficients, possibly without a flag.
     - high
     - The interface names tables 0 and 2 for the derivative, and an accepted arithmetic ``START`` makes the decision entries of tables 0 and 2 invalid in every lane, so a missed reload ends in ``CODE`` error blocks.
     - cases ``mono_d1_huffman``, ``mono_d1_arith``, ``mono_d1_reload``, ``mono_d1_full``; part mono_reload of run ``mono_function``, in which every lane decodes after the arithmetic scan; nine seeded faults of the invalidation, four of them one lane each
   * - D2, a scan that selects table 1 decodes with table 0 and gives wrong data without an error
     - The 1.3 RTL with two tables drops writes to tables 1 and 3 and ignores the table bit on selection. A check at the component write cannot work, because arithmetic scans use the same bits and the mode may be written afterwards.
     - high
     - A Huffman ``START`` whose components in use select table 1 of either kind ends in SLVERR and starts nothing.
     - cases ``mono_table1_before``, ``mono_table1_after``, ``mono_table1_unused``; part mono_refused of run ``mono_function``; four seeded faults of the check
   * - D3, a new ``VERSION`` value, or the new register at an address the bench reads as 0, fails the locked bench
     - The locked bench reads ``VERSION`` = 0x00010001 after every power-on reset, and the error report run and the three-component register checks read 0x068 and 23 nearby addresses as 0.
     - high
     - ``VERSION`` stays 0x00010001. ``FEATURES`` is at 0x080, which no locked run reads, and the full block reads 0 there.
     - the eight locked runs on the derivative; part mono_features of run ``mono_function``, on both products in ``make mono-features``
   * - D4, the planned lead of about 1.0 ns lay below the hold end of its own window
     - Cycles A and B balance at 0.72 to 0.99 ns, while hold at the memory inputs with their largest hold figures needs about 1.03 to 1.13 ns, so about 150 short paths a lane would need buffers at 1.0 ns.
     - low
     - The window is set from the derivative's placed minimum paths at both corners. They reach zero hold at 0.62 ns, cycle A allows 1.84 ns, and the window is 0.65 to 1.80 ns. The lane uses one lead buffer (1.16 ns).
     - ``flow/lib/lead_window.tcl``; the memory lead and hold-buffer share in every stage report of the derivative lane
   * - D5, CI grows well past its aim with the derivative
     - The 1.3 CI took 1,548 s. Two more levels of bench, coverage, mutants and early sign-off bring it to about 2,080 s.
     - medium
     - CI keeps the function of 1.3's top and of both derivative levels and the derivative lane's flow to global placement. The earlier releases' function runs stay in their sign-off runs in ``make signoff``, where their files are checked against the sums of the 1.3 release build.
     - CI time of the derivative's landings (README)
   * - D6, the locked arithmetic runs fall between the plan's two groups of runs
     - ``arith8`` sets ``COMPONENT1`` and ``COMPONENT2`` to 0x31, so it is neither a run on tables 0 and 2 nor one that needs four Huffman tables, and it is the only run that reaches statistics words 128 to 159.
     - low
     - The arithmetic runs run unchanged on the derivative.
     - run ``arith`` in the derivative's sign-off; case ``mono_arith``
   * - D7, the port trace against 1.3 cannot hold on every monochrome case
     - ``second_tables`` is monochrome with ``COMPONENT0`` = 0x31 and writes only tables 1 and 3, which 1.3 decodes and the derivative refuses.
     - low
     - The trace covers the monochrome cases that select only tables 0 and 2, and the wrong-table runs cover the rest.
     - ``make mono-trace`` (29 cases and a replay after a core reset, 155,516 beats); the parts mono_refused and mono_tables of run ``mono_function``
   * - D8, the size estimate and the RAM access figures were stated on a narrower basis than the runs use
     - The plan's 14,600 cells exclude buffers, while synthesis with buffers was expected near 17,150, and the Liberty tables' clock-to-output reaches 5.44 ns for the 256-word RAM and 6.69 ns for the 512-word one.
     - low
     - Both figures are restated in the specification. The first synthesis gives 17,483 cells with buffers and 16,378 without.
     - the size table of the specification's Release 1.4 section

Release 1.5
-----------

The plan for the spare-cell base and its metal-only revision was read once, against the requirements, the interface and specification of 1.3, the register files' and scanner's RTL, the routing scripts, the locked bench and cases, and the sign-off command's notes on frozen layouts and spares. The lanes' indifference to ``SCAN_MODE`` bit 4, ``irq`` formed only from ``STATUS.ERROR``, a superfluous restart marker setting only ``EXTRA``, the locked bench's 0xF mask on ``SCAN_MODE``, the reset and ``BUSY`` outcomes against the bench, spare flops through the flow, and the clusters' count, area and power against the limits gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1, a metal-only change cannot repair antennas
     - The route stage repairs antennas only by adding diode cells (150 beyond the lane pins in the 1.0 top, 27 in the first round of the kit-update lane ECO). A revision's new input nets run up to about 180 um from a cluster to gates tied locally in the base, the frozen placement and base layers forbid a new diode, and the kit's DRC has no waiver.
     - high
     - Every cluster holds three diodes, one on each of its first three tie nets. A revision moves a diode of the cluster onto each new input net, or jumps to an upper layer next to the sink.
     - antenna and DRC checks of the revision; the ECO record in runs/
   * - M2, the revision's flop was not within reach of its register
     - ``EXTRA_MASK`` must be a ``core_clk`` flop on the core reset beside ``u_core_regs``, but the plan gave the register-file clusters ``ctrl_clk`` flops only, so the flop, its multiplexer and inverters would come from a cluster up to 180 um away and hang long branches on nets whose drivers cannot be resized.
     - medium
     - The clusters at ``u_core_regs`` and ``u_axil_regs`` hold a flop of each clock, and every other cluster a ``core_clk`` flop.
     - the spare map of the base (runs/); the revision's timing
   * - M3, an incremental route moves nets that the revision cannot repair
     - Incremental global routing with the touched wires destroyed, then detailed routing, also moves neighbours and clock trunks. The 1.3 margins are small (flat setup +0.068 ns, flat shift hold +0.045 ns, top hold +0.113 ns), and no cell may be added or resized.
     - medium
     - Only the changed nets are routed and every other net is held as it was. The nets rerouted are exactly the changed ones, and flat timing is run on the revision.
     - the revision's frozen figures (``nets_rerouted``); flat timing of the revision
   * - M4, masking ``ERROR`` on every cycle changes 1.3's behaviour
     - 1.3 keeps ``STATUS.ERROR`` across a ``START`` until ``CLEAR_ERROR``. Forming ``ERROR`` from the flags and the mask would drop an ``EXTRA``-only error at the next ``START`` even with the bit clear, and the locked bench would not see it, because ``extra_tail`` is the last scan of its run.
     - low
     - The bit is read when ``EXTRA`` is set and masks only the set term of ``ERROR``.
     - the revision's cases: ``EXTRA`` with the bit clear, then a clean scan, with ``STATUS.ERROR`` and ``irq`` checked before and after ``START``, and the same with the bit set
   * - M5, ``VERSION`` needs gates, not two rewired constants
     - ``VERSION`` is a case item of the control register file's read multiplexer, and bits 0 and 1 share their logic with ``ID``, ``IRQ_ENABLE`` and ``STATUS``, so synthesis leaves no tie net to move. The new value needs about four gates and a select net that exists only if synthesis kept it.
     - low
     - The specification counts these gates from the 1.3 netlist and names the nets that they need.
     - the revision's ``VERSION`` check on its netlist; the ECO record

The run records of the signed-off base and of the first revision were then read against what the release needs. These findings come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M6, the stricter antenna result cannot be repeated
     - The copy of the kit's antenna deck that judges every net by the limits without a diode was made and run by hand outside the repository, so no rebuild repeats the result that the records give for M1.
     - medium
     - ``make r15-antenna`` derives the stricter deck from the kit's own at run time, fails when a change of the derivation finds nothing to change, and runs it on the three final GDS. It fails on any marker and on a missing GDS or report, and prints the highest ratio.
     - ``make r15-antenna`` in the release build, and its run on a revision copy with a spare diode left off and its net lengthened (``runs/release_1_5.rst``)
   * - M7, new input nets of the revision without a spare diode
     - The five diodes of ``spare36`` went to the longest of its new input nets, so ``net14430`` (140.2 um) and ``eco15_net_5`` (17.3 um) have none, and so has ``eco15_net_3`` (19.3 um, between the AOI21 and the inverter of ``spare38``), with nothing but the router's own check to judge them.
     - low
     - The revision stage writes the router's checker's ratios of every changed net without a diode, layer by layer against the required ratio. The largest share is 1.7% (``net14430``, Metal3, 3.35 of 200), so no diode is moved in from a farther cluster, which would add its own wire to the net.
     - ``metal_eco.rpt`` of the revision; ``make r15-antenna`` on the revision's GDS
   * - M8, the planner's solver was not named
     - The planner proves each patch with Z3 from the machine's path, and the tools' list does not name it, so a machine without it would fail with a traceback.
     - low
     - Z3 and its version stand in the tools' list. The planner stops with a plain message when Z3 is absent or gives no verdict within 600 s.
     - a planner run with Z3 off the path, and one with a solver that answers unknown (``runs/release_1_5.rst``)
   * - M9, the spares left after the revision were not written down
     - A later revision needs to know which spare cells and diodes this one used and which cells held wiring closed (as ``spare36_mux`` was), and only the planner's log said so.
     - low
     - The revision stage writes the spare inventory of every cluster (free cells by type, free flops, free diodes and closed cells), and the hand-off carries it.
     - ``spare_inventory.txt`` of the revision, in its hand-off
