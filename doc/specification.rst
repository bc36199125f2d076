Specification
=============

Budgerigar-JDEC decodes the entropy-coded segment of a JPEG scan in the extended sequential DCT mode of ITU-T T.81 (Annex F) and delivers the quantized coefficients to the IDCT block in raster MCU order. It decodes Huffman and QM arithmetic coding at 8- and 12-bit precision, with up to three components and two DC and two AC tables. The host parses the headers, loads the tables and the scan configuration over AXI4-Lite and then sends the scan's data as one AXI4-Stream packet. Restart intervals are independent of one another, because the DC predictors and the arithmetic statistics restart at every RST marker and the data is byte aligned there. Four identical lanes therefore decode four intervals at once, and a reassembly unit puts their blocks back in order. The ports, registers and the lane boundary are specified in the Interface chapter.

Levels and units
----------------

The design is built in two levels. The lane is hardened once and placed four times in the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
   * - lane
     - ``jdec_lane``
     - ``u_lane0`` to ``u_lane3``
     - ``core_clk``
   * - top
     - ``jdec``
     - one
     - ``core_clk``, ``ctrl_clk``

Constraints are written for two modes, ``func`` and ``shift``. The parameter ``HUFF_TABLES`` sets the number of Huffman tables resident in a lane, 2 or 4. It changes the lane's size and not its throughput. With 2, only DC table 0 and AC table 0 are resident, which serves monochrome scans.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``jdec_axil_regs``
     - top, ``ctrl_clk``
     - AXI4-Lite slave, local registers, status samples, ``irq``
   * - ``jdec_ctrl_bridge``
     - top, both clocks
     - toggle handshake that carries one register access at a time to the core domain
   * - ``jdec_core_regs``
     - top
     - core-domain registers, scan state, the ``cfg_`` write bus to the lanes
   * - ``jdec_reset_ctrl``
     - top, both clocks
     - reset synchronizers, port blocking and the order of the two domains' internal resets
   * - ``jdec_marker_scanner``
     - top
     - finds markers four bytes a cycle and cuts the stream into interval words
   * - ``jdec_dispatcher``
     - top
     - numbers the intervals, sends each to a lane, keeps the credits, counts busy cycles
   * - ``jdec_reassembly``
     - top
     - gathers the drained coefficients into beats, holds 128 blocks in four banks and releases them in order on ``m_axis_``
   * - ``jdec_lane_intake``
     - lane
     - writes interval words into the interval buffer, keeps 16 descriptors, returns credits
   * - ``jdec_bit_window``
     - lane
     - reads the interval buffer ahead, drops the stuffed zeros and presents the next 32 bits
   * - ``jdec_huff_decoder``
     - lane
     - resident decision tables, code length decision, symbol lookup, magnitude and checks
   * - ``jdec_qm_decoder``
     - lane
     - QM decoder with its Qe table in logic (``jdec_qm_state_table``), context selection and statistics
   * - ``jdec_coef_writer``
     - lane
     - interval and block sequencing, DC prediction, de-zigzag, block buffer writes and written masks
   * - ``jdec_lane_drain``
     - lane
     - reads the written positions of finished blocks in natural order onto the drain link
   * - ``jdec_lane_cfg``
     - lane
     - decodes ``cfg_`` writes, pre-decodes Huffman symbols (``jdec_huff_predecode``), arbitrates the table RAM

SRAMs, clock gates and synchronizers are instantiated only through their wrappers (``jdec_sram_*``, ``jdec_clock_gate``, ``jdec_reset_sync``). Flops that need a reset have an active-low asynchronous one.

Clocks
------

``core_clk`` runs at 115 MHz (8.695 ns) and clocks the lanes, the scanner, the dispatcher, the reassembly, the core register file and the core end of the bridge. ``ctrl_clk`` runs at 57.5 MHz (17.39 ns) and clocks only the AXI4-Lite register file and the control end of the bridge. Both come from one source on their own pins with rising edges aligned, and every crossing between them is synchronous. Such a path is timed at one core period, and the two clock trees are balanced at the top. No synchronizer sits on data between the domains. In ``shift`` mode both clock pins carry the 20 MHz scan clock (50 ns).

Timing is closed at the slow corner (1.08 V, 125 C) with 5% on-chip variation (derates 0.95 and 1.05), and hold also at the fast corner (1.32 V, -40 C). Clock uncertainty is 0.26 ns for setup and 0.05 ns for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``s_axis_``
     - ``core_clk``
     - 3.9
     - 3.9
   * - ``m_axis_``
     - ``core_clk``
     - 3.1
     - 3.1
   * - ``s_axil_``, ``irq``
     - ``ctrl_clk``
     - 8.7
     - 8.7
   * - lane ports at ``jdec_lane``
     - ``core_clk``
     - 2.5 (0.3 minimum)
     - 2.5 (0.3 minimum)

Every lane port except ``core_clk``, ``core_rst_n`` and ``scan_en`` is registered inside the lane and again in the top at the lane's pins, so each side of the boundary gets 2.5 ns of the period for its own flop, buffer and channel wire. The lane's ``core_rst_n`` is the top's internal core reset and is timed like data with the same budget. The reset pins of the top are asynchronous and reach only their synchronizers, within one core period.

Control bridge
~~~~~~~~~~~~~~

The register file forwards an access to a core-domain register as a request (write flag, word address and data) that it holds stable for a full control period, and flips a request toggle. The core end performs the access in the first core cycle in which the toggle differs from its acknowledge toggle, captures the read data and the error, and copies the toggle. The control end sees the two toggles equal at its next edge and returns the response. Both paths are timed at one core period.

.. list-table::
   :header-rows: 1

   * - Access
     - ``BVALID`` or ``RVALID`` rises at this control edge after the edge that accepts the address (and the data)
   * - local register (``ID``, ``IRQ_ENABLE``, ``STATUS``)
     - first
   * - core-domain register
     - second
   * - refused (``wstrb`` not 4'b1111, or the core domain in reset)
     - first, with SLVERR

Accesses are carried one at a time. A new write address is accepted only after the previous write's response has been taken, so core-domain writes reach the core at least four control cycles (eight core cycles) apart, and a lane sees consecutive ``cfg_`` writes at least that far apart.

Data flow
---------

Marker scanner
~~~~~~~~~~~~~~

The scanner holds up to two beats, which lets ``s_axis_tready`` come straight from flops. Its byte layer and framing layer follow the two-layer receiver of "HDLC Implementation in Wireless Sensor Networks", section 3.3. The byte layer looks at the four bytes of a beat at once, drops the first byte of an ``FF FF`` fill, passes ``FF 00`` through to the lane and finds RST, EOI and unexpected markers, also when a marker straddles two beats. The framing layer ends the current interval at an RST marker, compares the marker's index with the expected one, ends the scan's data at EOI and discards everything after EOI through the ``tlast`` beat. A word packer then forms interval words of four bytes, first byte in bits 7:0, in which only the last word of an interval may be short. The stream is taken at one beat a cycle while the dispatcher takes the words.

Dispatcher
~~~~~~~~~~

After ``START`` the dispatcher works out the blocks per MCU (B), the scan's blocks (N) and the blocks of a full interval (S) over three cycles, while the scanner fills. It gives every interval the number of its first block and its block count, as described in Interface, section Restart intervals. At an interval's first word it chooses the lane with the most free interval-buffer words among those that also have a free descriptor, taking the lowest index on a tie, and then streams the interval's words to that lane while its word credits last. When none are left the scanner stalls. A lost interval, and at the end of a truncated scan every interval not received, is sent as a single zero-byte word marked first, last and skip. The dispatcher's lane outputs are registered, and it counts each lane's busy cycles (see `Busy cycles`_).

Reassembly
~~~~~~~~~~

Each lane drains one coefficient a cycle. The reassembly gathers the coefficients of a group of four positions (4j to 4j + 3) into a 64-bit beat in a register at that lane's drain pins, passes the beat through a spine register and queues up to four beats for each lane. Beat b of block n is written to bank b mod 4 at word 4 (n mod 128) + b/4, and a block thus occupies one slot of 16 beats spread over the four banks. At each bank the clear goes first, then the reader, then the lanes in round-robin order with a turn per bank, and each lane's beats reach the banks in the order it drained them. A beat goes from the spine register straight to its bank when its lane's queue is empty and the bank is free, and joins the queue otherwise. The reader keeps at most four beats read and not yet taken by the output buffer, whatever ``m_axis_tready`` does. A group whose last position is below 4j + 3 leaves the gather register when the block's next coefficient arrives. A complete flag for each of the 128 slots is set with the bank write of the block's last beat. The reader sends the blocks in number order. Every bank word it reads is written back to zero in the next cycle, so a later block that writes fewer beats into the slot still reads zeros elsewhere. Consecutive beats lie in different banks, so a read and a clear never meet on one bank. After every core reset all bank words are cleared before ``STATUS.READY`` rises. The slot is freed, and the release limit advances, only after the clear of the block's last beat.

Ordering and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

Block n goes to slot n mod 128. A lane may drain block n only while n < ``rel_limit`` + 128, where ``rel_limit`` counts the blocks whose 16 beats have all been read from the banks and cleared, which runs up to four beats ahead of the port. The 128 blocks from ``rel_limit`` on map to distinct slots, so the block that is next in order always has a free slot and the lane that holds it can always make progress. Intervals of up to 32 blocks overlap fully, because four of them span at most 128 blocks. Longer intervals still decode correctly, with less parallelism.

No ready signal crosses the lane boundary. Three kinds of credit bound what is in flight.

.. list-table::
   :header-rows: 1

   * - Credit
     - Held by
     - After reset
     - Spent for
     - Returned when
   * - word
     - dispatcher, per lane
     - 512
     - each interval word sent
     - the lane has read the word from its interval buffer
   * - descriptor
     - dispatcher, per lane
     - 16
     - each interval sent
     - the lane has finished the interval and flushed its remaining words
   * - gather
     - lane
     - 4
     - each group in which it sends a coefficient
     - the group's beat leaves the top's queue for a bank

The word and descriptor credits match the interval buffer (512 words) and the descriptor queue (16). Neither can overflow, even with intervals of three bytes arriving 1.33 a cycle. A dense group takes four cycles on the drain link, and four gather credits keep the link busy while the credit loop stays within 16 cycles.

Release latency
~~~~~~~~~~~~~~~

A block is finished when the top has taken its last coefficient into its lane-boundary register. If the block is next in order and no other bank access competes, ``m_axis_tvalid`` rises with its first beat within 6 cycles. The reassembly carries an assertion of this bound.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - last coefficient in the top's lane-boundary register
   * - 1
     - beat complete in the gather register at the lane's drain pins
   * - 2
     - spine register
   * - 3
     - bank write, slot complete flag set
   * - 4
     - bank read of beat 0
   * - 5
     - bank output captured in the register at the macro
   * - 6
     - output register, ``m_axis_tvalid`` high

Errors and short intervals
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every interval's block count is known before its data arrives, because the host writes the scan's MCU count. The last interval of a scan may hold fewer blocks than S. A lane decodes exactly the blocks of its interval, and a short last interval raises no error. An interval that is lost, holds a bad code or ends early is completed with error blocks, and so is every interval still missing when ``tlast`` arrives without EOI. Exactly N blocks therefore leave for every started scan, and the release never waits for a block that will not come. The rules and flags are given in Interface, sections Scan data stream and Restart intervals.

Lane units
----------

Intake and bit window
~~~~~~~~~~~~~~~~~~~~~

The intake writes every interval word into the interval buffer at its write pointer and keeps a descriptor for each of up to 16 intervals (first block, block count, skip, and the address and byte count of the last word once it has arrived). The coefficient writer takes the head interval when its first word is present and a block slot is free.

The bit window reads the interval buffer ahead through a two-word queue, drops the ``00`` after every ``FF`` (also across words) and keeps an 80-bit window, of which the decoders see the top 32 bits. The window is valid when it holds at least 32 bits. Past the interval's last byte it pads with 1s for Huffman and 0s for arithmetic coding, and a flag records that a bit past the end was taken. The shift taken in a cycle (0 to 16 bits) is stored, in binary and as a one-hot select, and applied to the window by an AND-OR shifter at the start of the next cycle. A late shift amount thus reaches a few flops and not the whole window, and the shifter needs no decode. When an interval ends, the window reads on to its last word to return the remaining credits.

Huffman decoder
~~~~~~~~~~~~~~~

Each resident table is held in registers as the largest code, a present bit and an 8-bit offset for each code length, the decision form of ITU-T T.81, F.2.2.3. A table costs 280 flops (16 present bits, 136 code bits and 128 offset bits), which makes 1,120 for ``HUFF_TABLES`` = 4 and 560 for 2. The tables sit behind a clock gate that opens only for ``HUFF_CODE`` writes.

A symbol takes exactly two cycles.

- Cycle A compares the top 16 window bits with every length of the current table, picks the shortest match, shifts the window by its length and sends the symbol's address to the table RAM. This is the one-cycle loop of the design, in which the stored shift, the window shifter, the comparators and the one-hot length close within one cycle.
- Cycle B takes the 16-bit entry from the table RAM, stores its size as the next window shift, decides whether the block ends, captures the magnitude bits and chooses the next table between two candidates (AC of this component, DC of the next) prepared before the RAM answers.

The halfword of the RAM word is known from cycle A, and the entry carries its size and run pre-decoded, so after the RAM output cycle B holds only a halfword select and the end-of-block test. A third stage, overlapped with the next symbol, checks the symbol, forms the signed value and hands the item to the coefficient writer. A code that matches no length, a run past coefficient 63, an AC size of 0 other than EOB and ZRL, or a category above the precision's limit stops the interval with a ``CODE`` error, and a code or magnitude that reaches past the interval's data with a ``SHORT`` error. Past the data the window reads one bits, which no code matches, so a code that matches no length once the window has reached past the data is ``SHORT`` as well.

QM decoder
~~~~~~~~~~

The QM decoder follows ITU-T T.81, Annex D, with the context selection and conditioning (L, U and Kx) of Annex F. A decision takes exactly three cycles.

- Cycle 1 reads the statistics byte, whose address was sent in the previous cycle 3, and captures the RAM word at the macro.
- Cycle 2 looks up Qe in logic, makes the decision and writes the updated byte back by byte mask.
- Cycle 3 renormalizes A and C, takes the new bits from the window, selects the next bin and sends its read.

Each write lands before the next read, so no bypass is needed. The sign of an AC coefficient uses the fixed estimate of state 0 and touches no statistics byte. At the start of every arithmetic interval the decoder clears its 160 statistics words, one a cycle, and the first DC decision then takes its bin as cleared without a read.

Coefficient writer and drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient writer follows the MCU layout to find each block's component, keeps one DC predictor per component (zero at the start of every interval), converts the zigzag index to the natural position and writes the value into the block buffer. It keeps eight block slots, each with a 64-bit mask of the written positions, its block number, component and error bit. A slot is marked full two cycles after its block ends, once its last value is written. A block is open for decoding only while its slot is free and, unless it is the interval's last, the slot after it too, because a decoder may start the next block before the end of this one is known. An error block is completed with an empty mask and its error bit set.

The drain takes the full slots in order and sends only the written positions of a block, lowest first, one a cycle, while the block is below the release limit + 128 and it holds a gather credit for each new group. A block that has no written position drains a single zero at position 0. A block therefore takes as many drain cycles as it has coefficients, and at least one. The drain addresses the block buffer without a register in between, to keep the credit loop short, and the data is captured at the macro.

Lane configuration
~~~~~~~~~~~~~~~~~~

The lane decodes the ``cfg_`` bus into its own copies of the scan configuration. A ``HUFF_SYMBOL`` write of four symbols becomes two table RAM words of two pre-decoded entries, written in the next two cycles. The configuration writes have priority at the table RAM, then the decoder of the scan's mode.

Throughput
----------

Busy cycles
~~~~~~~~~~~

A lane is busy in a cycle in which its decoder performs a step of a Huffman symbol (2 cycles a symbol, counting DC, every AC symbol, ZRL and EOB), a step of a QM decision (3 cycles a decision) or a word of the statistics clear (160 cycles an arithmetic interval). Waiting for window data, waiting for a free block slot, completing error blocks and skipped intervals are not busy. Decoding stops at an error, and the symbol or decision that shows the error is counted. A scan's summed busy cycles are therefore exactly 2 x symbols, or 3 x decisions + 160 x intervals. Each lane reports busy on ``sts_busy``, and the dispatcher counts it per lane on ``core_clk``. The host reads the counts as held by the last snapshot.

Budgets
~~~~~~~

At 2 cycles a symbol, a lane decodes a block of 32 symbols in 64 cycles, and four busy lanes finish one block every 16 cycles. That is the output port's rate of 16 beats a block. Because the drain skips unwritten positions, sparse blocks do not hold a lane back on the drain. A scan must finish within 1.2 x (summed busy cycles) / 4, counted from the first accepted stream beat to the last coefficient beat (``SCAN_CYCLES``).

Workload
~~~~~~~~

The workload is a Huffman-coded 12-bit 256 x 256 CT-like slice of 1,024 blocks in 64 intervals of 16 blocks. It holds 45,328 symbols (44.3 a block), with flat air only in the corners of the raster (77 blocks of two symbols). The reference model gives its bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Cycles
     - Basis
   * - summed busy cycles
     - 90,656
     - 2 x 45,328 symbols
   * - lane bound
     - 22,664
     - busy cycles / 4
   * - output bound
     - 16,384
     - 16 beats a block
   * - window bound
     - 23,499
     - ideal schedule with the 128-block window, eight undrained blocks a lane and the 6-cycle release
   * - limit
     - 27,196
     - 1.2 x 90,656 / 4

The window bound is 0.864 of the limit. The remaining 3,697 cycles, about 58 an interval, cover the latencies that the ideal schedule leaves out.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Size (um)
     - Clock to output, slow (ns)
   * - lane ``u_ivl_buf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - circular interval buffer of 512 words, written on port A and read on port B
     - 685.49 x 219.77
     - 6.45 to 6.86
   * - lane ``u_table_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - Huffman symbol entries or QM statistics
     - 416.64 x 191.34
     - 6.27 to 6.69
   * - lane ``u_blk_buf``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - eight blocks, position p of slot s at word 64 s + p
     - 402.61 x 219.77
     - 6.25 to 6.67
   * - top ``u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 128 slots of 16 beats, beat b of slot s at word 4 s + b/4 of bank b mod 4
     - 784.48 x 191.34
     - 6.31 to 6.73

In the table RAM, symbol i of Huffman table t is at word 128 t + i/2, in bits 15:0 for even i and 31:16 for odd i. An entry holds the symbol's size in bits 3:0, its run one-hot in two halves (bits 7:4 for run bits 1:0, bits 11:8 for run bits 3:2), EOB in bit 12 and ZRL in bit 13. Bits 15:14 are zero. The QM statistics take one byte a bin (bit 7 the MPS, bits 6:0 the state index) in the first 160 words.

.. list-table::
   :header-rows: 1

   * - Bins
     - Bytes
     - Words
   * - DC table t (S0, SS, SP and SN of five contexts at 4c, X at 32, M at 48)
     - 64 t to 64 t + 63
     - 16 t to 16 t + 15
   * - AC table t (SE at k - 1, S0 at 64 + k - 1, SP, SN and X1 at 128 + k - 1, X and M from 192)
     - 128 + 256 t to 383 + 256 t
     - 32 + 64 t to 95 + 64 t

An arithmetic scan therefore overwrites all symbols of Huffman table 0 and symbols 0 to 63 of table 1, which must be written again before the next Huffman scan.

Every macro's output is captured in a register at its pins with no logic in between, except in cycle B of the Huffman decoder. The clock-to-output figures above span the slew and load range of the slow-corner tables, and the table RAM reaches about 6.8 ns at a typical load with the 5% derate. Hold at the macro inputs is up to 1.38 ns at the slow corner and 0.64 ns at the fast one. The signal pins are on one long edge, on Metal2 and Metal3, and the supplies are Metal4 stripes. BIST pins are tied inactive and ``A_DLY``, ``B_DLY`` tied to 1. Memory BIST is outside the design.

Memory clock lead
~~~~~~~~~~~~~~~~~

The lane's clock tree feeds every macro clock pin from its first level, and the macros' clock leads the register sinks by 1.2 ns (1.0 to 1.5 ns) at the slow corner. Cycle B then has 8.695 - 0.26 - 6.8 + 1.0 = 2.6 ns after the table RAM output at the 1.0 ns bound, and about 2.1 ns once the capture register's setup and the derating of both clock paths are taken off (estimate). The lead gives the other macros' output paths the same margin, and at their inputs it covers most of the hold requirement, which leaves little hold buffering. Until the tree is built, the flow applies the lead as an ideal latency on the macro clock pins.

Resets
------

Each reset pin is synchronized in its own domain by two flops that sample the pin as data, and the internal reset is asserted and released on a clock edge. ``test_mode`` bypasses the synchronizers and the sequence below, and the internal resets then follow the pins. Before a domain's internal reset is asserted, that domain blocks its own ports and the other domain blocks its end of the bridge, so the surviving domain never samples a flop that changes asynchronously and no access is replayed or invented. The other domain's view of the block is a single register in its own clock, which suffices because the clocks are related.

.. list-table::
   :header-rows: 1

   * - Event
     - ``core_rst_n`` (core edges)
     - ``ctrl_rst_n`` (control edges)
   * - pin synchronized
     - 2
     - 2
   * - own ports and own bridge end blocked
     - 3
     - 3
   * - other domain blocks its bridge end
     - first control edge after 3 (core edge 4 or 5)
     - first core edge after 3
   * - internal reset asserted
     - 6
     - 4
   * - after the pin rises, internal reset and ports released together
     - 6
     - 4

Edges are counted from the first one that samples the pin in its new state. A blocked core domain holds ``s_axis_tready`` and ``m_axis_tvalid`` low. A blocked control domain holds ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low.

Core reset alone
~~~~~~~~~~~~~~~~

The scan is abandoned and the stream port and the coefficient port close. An access in flight either completes before the block or ends in SLVERR, and whatever it wrote is cleared with the core's registers. Every access to a core-domain register during the reset ends in SLVERR without reaching the core, with read data 0. ``STATUS.CORE_RESET`` reads 1. The core's internal reset also resets the lanes. The configuration returns to its reset values and the Huffman decision tables become invalid. After the release the reassembly writes zero to every bank word (512 cycles, all four banks at once), and ``STATUS.READY`` rises only after that. The host must then write the configuration and tables again and restart the stream.

Control reset alone
~~~~~~~~~~~~~~~~~~~

A running scan continues and finishes. The AXI4-Lite channels are reset and ``IRQ_ENABLE`` returns to 0, which holds ``irq`` low until it is written again. An access whose request was sent before the block is performed by the core exactly once, and its response is lost with the reset. ``DONE`` and ``ERROR`` are held as levels in the core domain until the host clears them, so a scan that ends during the control reset is reported when the register file samples them again after the release.

Both resets
~~~~~~~~~~~

Each domain follows its own sequence. Neither end of the bridge can act, because each is blocked by its own reset and by the view of the other's, and both domains leave reset in the state of a power-up.

Minimum length
~~~~~~~~~~~~~~

Each pin must stay low for at least 6 ``core_clk`` cycles (52.2 ns) for ``core_rst_n`` and 4 ``ctrl_clk`` cycles (69.6 ns) for ``ctrl_rst_n``. The synchronizer's first stage may resolve one edge late, so a domain's internal reset is asserted after edge DELAY + 2 or DELAY + 3 following the pin's fall (DELAY is 4 for the core and 2 for the control domain). A master that leaves reset together with the pin completes its first handshake no earlier than its second edge after the release, so the pin must stay low through edge DELAY + 2, which is DELAY + 2 cycles. With a shorter pulse the ports are still open when the pin rises, an access taken in the first cycle after it is then cut off by the block and the internal reset that follow, and its response is lost. The bridge needs no particular length, because once the pin is sampled the internal reset lasts as long as the pin was seen low. The same holds from a random start state, because the synchronizers and sequence flops are flushed by the pin itself. The bank clear after a core reset is not part of the minimum length, because ``READY`` covers it.

Sizes
-----

Cells are counted as the sign-off counts them, without buffers and tie cells, and a memory counts as one cell. The synthesized counts are for the RTL of release 1.0. The flat netlists of the two levels name every register after its unit (``u_core_regs.`` for example) but not the gates, so each unit was synthesized alone (``make unit-sizes``) with the project's synthesis script, the level's libraries and its clocks (``core_clk`` at 8.695 ns, ``ctrl_clk`` at 17.39 ns), its inputs arriving a quarter period after the clock edge and its outputs due a quarter period before the next. The rows of wrappers and boundary registers are the level synthesized under its own constraints with the other units as black boxes. The unit runs add up to 17,928 cells a lane against 18,056 in the lane's netlist and to 21,300 against 22,737 in the top's netlist of the signed-off build, and each unit's registers equal those that carry its name in the flat netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Unit
     - Cells (estimate)
     - Cells (synthesized)
     - Reason for a difference above 25%
   * - ``jdec_axil_regs``
     - 2,000
     - 354
     - The core-domain registers are in ``jdec_core_regs``, so only the local registers and the status samples remain here (101 flops).
   * - ``jdec_ctrl_bridge``
     - 500
     - 274
     - One access at a time needs only one address, one data word and the toggles (79 flops).
   * - ``jdec_marker_scanner``
     - 1,500
     - 1,375
     -
   * - ``jdec_dispatcher``
     - 2,500
     - 2,137
     -
   * - ``jdec_reassembly``
     - 5,000
     - 14,933
     - It holds 3,089 flops, mostly the four-beat queues of the four lanes (1,616), the flags of the 128 slots (512), the gathers (324), the output beat buffer (276) and the bank capture registers (256).
   * - wrappers, reset control, core registers and pipeline registers in the top
     - 1,500
     - 2,227
     - The lane ports register every lane signal again in the top (182 flops a lane), and ``jdec_core_regs`` holds 358 flops.
   * - ``jdec_lane_intake``
     - 1,000
     - 3,241
     - The descriptor queue holds 16 descriptors of 53 bits (848 flops).
   * - ``jdec_bit_window``
     - 1,500
     - 1,642
     -
   * - ``jdec_huff_decoder``
     - 7,000
     - 6,241
     -
   * - ``jdec_qm_decoder``
     - 3,500
     - 1,676
     - The statistics are bytes of the table RAM, so the unit holds only the coder's registers (138 flops) and the Qe table in logic.
   * - ``jdec_coef_writer``
     - 2,500
     - 2,957
     -
   * - ``jdec_lane_drain``
     - 800
     - 1,329
     - The drain sends only the written positions, so it keeps a 64-bit mask of those still to send and finds the lowest one in every cycle.
   * - ``jdec_lane_cfg``
     - 700
     - 623
     -
   * - wrappers and boundary registers in the lane
     - not estimated
     - 219
     - The three memories and the 181 registers at the lane's ports.

The estimate is about 17,000 cells a lane and 13,000 in the top's own logic, 81,000 in all. ``HUFF_TABLES`` is set to the value that brings the lane nearest 17,000 cells as the sign-off counts them, without buffers and tie cells: 18,056 with four tables against 15,549 with two, so ``HUFF_TABLES`` is 4, which also keeps three-component scans with their own chroma tables. Counted with buffers the two builds are 19,259 and 16,448 cells.

.. list-table:: Synthesis at the slow corner (runs ``lane-p2`` and ``top-p1``)
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers and ties
     - Registers
   * - ``jdec_lane``, ``HUFF_TABLES`` = 4
     - 19,259
     - 18,056
     - 3,825
   * - ``jdec_lane``, ``HUFF_TABLES`` = 2
     - 16,448
     - 15,549
     - 3,259
   * - ``jdec``, own logic
     - 24,461
     - 22,640
     - 5,089

The top's own logic is well over its estimate, because the reassembly holds about 3,100 flops in its gather and spine registers, its four-beat queues and the 4 x 64 bank capture registers, and comes to about 15,500 cells. With four lanes the design holds about 101,500 cells against the 81,000 planned.

Floorplan
---------

Lane
~~~~

The lane's cells with scan flops were estimated at about 372,000 um2 (3,520 scan flops at 63.5 um2 and 13,480 other cells at 11 um2). The first synthesis with scan flops came to 388,200 um2, and with the 318,852 um2 of the three macros, 56% utilization needs a core of 1.26 mm2. The outline is 1,570.2 x 842.94 um (217 rows of 3,224 sites inside an 11.34 um margin). The floorplan check accepts a utilization of the core from 0.50 to 0.62. Resizing about 3,800 scan flops for the kit update adds 0.48 um each on a 3.78 um row, about 6,900 um2 or 0.5% of the outline, which fits in the 44% left free.

``u_ivl_buf`` and ``u_table_ram`` sit side by side along the north edge, 60 um apart, with their pin edges facing south. ``u_blk_buf`` sits at the east end of the south edge, mirrored (MX) so that its pins face north. Every macro keeps a 20 um channel clear of cells along its pin edge and a 5 um halo elsewhere. All pins are on the south edge, on Metal4, which faces the top's spine. The interval pins are at the west end, followed by the configuration, clock, reset, scan, status and release pins, and the drain pins are at the east end beside ``u_blk_buf``. Data thus flows from west to east, as it does at the top. Signals use Metal1 to Metal5.

Top
~~~

The die is set by the lanes. Lanes 0 and 1 form the north row (R0) and lanes 2 and 3 the south row (MX), so every lane's pin edge faces the spine between the rows. The only gap between lanes is a 25 um channel within each row. The core is 2 x 1,570.2 + 25 = 3,165.4 um wide and 2 x 842.94 + 680 = 2,365.9 um tall with a 680 um spine, which the site and row grid round to 3,166.08 x 2,366.28 um. A 22.68 um margin for the supply ring makes the die 3,211.44 x 2,411.64 um (1.332, close to 4:3).

The spine runs west to east. Stream, register slave, interrupt, clock, reset and scan pins are on the west edge at the spine's height, on Metal3, next to the register file, the scanner and the dispatcher. The four banks form a 2 x 2 group at the east end, 1,589 um wide with a 20 um gap, the upper pair R0 and the lower pair MX. Their pin edges face each other across a 77 um central channel that holds the bank registers and the arbiter. Link channels of 110 um above and below the group carry the lanes' links, the gather registers at each lane's drain pins and the spine registers. Each bank keeps a 15 um channel along its pin edge. The ``m_axis_`` pins are on the east edge at the spine's height. Top signals use Metal1 to TopMetal1. The top's timing rests on the placed lane's abstract, and its figures are estimates until the lane is routed.

Power
-----

The lane has Metal1 rails under every row and TopMetal1 straps that reach them, and its supply pins are the TopMetal1 straps. Over each macro, Metal5 straps cross the macro's Metal4 supply stripes and join the TopMetal1 straps. Metal5 is otherwise left to signals.

The top has a TopMetal1 and TopMetal2 ring, TopMetal2 straps across the whole die and TopMetal1 straps in the spine down to the Metal1 rails. The TopMetal2 straps repeat every 60 um, VSS 20 um from the core's lower-left corner and VDD 30 um above it, and they cross each lane's TopMetal1 straps and connect to them. The banks get their own Metal5 straps across their Metal4 stripes, joined to TopMetal1 and TopMetal2 above. The TopMetal2 straps run out to the west and east edges, and their ends there are the top's supply pins.

A parent joins each supply with its own TopMetal2 straps, which continue the top's across the west and east edges, except at the spine's height, which holds the signal pins. The top's drop is judged with the supply held only where these straps meet the net's ring, at 56 points for each net.

The static IR drop limit of 3% a rail is shared between the levels, because their drops add. The lane may drop 1.5% from its TopMetal1 pins to its cells, and the top 1.5% from its supply pins to the lanes' pins and its own cells. The lane keeps its TopMetal1 straps as its feed. The top's TopMetal2 straps of each net cross them every 60 um and join them only there, so the lane's own analysis feeds each net at exactly those crossings, whose rows depend on whether the lane is placed R0 or MX (see the integration notes).

Scan
----

Scan flops replace all plain flops after the floorplan, and the chains are stitched by placement. A lane has eight chains of equal length within one flop, about 460 flops each at the first synthesis's 3,672 registers. At the top, chains 0 to 7 run through a segment of the top's own ``core_clk`` flops and then through chain i of lanes 0, 1, 2 and 3 in that order. Chain 8 holds the ``ctrl_clk`` flops, and no chain mixes clocks. The reset controller's synchronizer and sequence flops stay plain and belong to no chain, which keeps every chain off a synchronizer's first stage. Clock gates take ``scan_en`` as their test enable, and ``test_mode`` bypasses the reset synchronizers. ``scan_out`` is driven low in the RTL until the chains are stitched.

RTL freeze
----------

The RTL of both levels is frozen at commit 535efbf, from which the routed lane and top and their sign-off runs are built. A later change to the RTL needs a reason from a sign-off report, a review finding or a failing test. It is then made as a patch in ``eco/`` that the build applies to a copy of the RTL, so that the frozen design still rebuilds as it was signed off.

Kit update and ECO
------------------

A script makes the updated kit at build time. It marks do-not-use every delay cell, the drive-1 flops ``dfrbp_1``, ``dfrbpq_1``, ``sdfrbp_1`` and ``sdfrbpq_1``, and the gates ``and4_1``, ``or4_1`` and ``nor4_1``, which all come in drive 2. It also adds 10% to the capacitance of Metal1 to Metal5 in the extraction rules and in the layer RC.

Both versions are timed at the same RC corners. The slow corner takes 1.12 times the nominal capacitance of every layer and the fast corner 0.88 times, the nominal being the kit's for the frozen design and the updated one for the ECO. The kit update therefore writes a set of extraction rules for each corner, and the flow's estimates, extractions, lane views and flat timing take the same scale at each corner.

The update is taken as an ECO on each signed-off database. It keeps the design's names and limits and runs under configurations of its own. Every banned instance is resized to its drive-2 twin, which is 0.48 to 2.88 um wider, and delay cells are replaced by buffers. The placement is legalized with the outline, the pins and the macros fixed, and setup and hold are repaired under the new RC. The clock trees are kept as built, and the lane's memory lead is checked again against its range. Every signal and clock net is routed again, because the wider cells move their neighbours in most rows. The lane's outline, pins and macro placements stay exactly as frozen, and no banned instance remains at either level. Hold buffers stay below 10% of the cell area. The frozen and the ECO databases are both rebuilt from the committed scripts.

Release 1.1: error report registers
-----------------------------------

Release 1.1 adds the registers ``VERSION``, ``ERROR_BLOCKS``, ``FIRST_ERROR`` and ``LAST_ERROR`` (see the interface's section on the error report), so that a host can re-request or mark the blocks of a slice that an error has damaged. The change lies in the top only. The reassembly registers a pulse beside ``block_out`` when the block whose beat 15 is taken carries the error flag, and the core register file counts these pulses and takes the value of ``BLOCKS_OUT`` before its increment as the block's number. ``VERSION`` is a constant of the control register file. The lanes do not change.

The frozen design and its kit-update ECO stay as released. The RTL and testbench changes of 1.1 are one patch in ``eco/``, which the build applies to a copy of the sources, and the 1.1 design file names that copy. The change is taken as a functional ECO on the signed-off kit-update top:

#. The patched RTL is synthesized on the updated kit and the ECO lane's views, with ``sg13g2_a21oi_2`` kept out as in the top's layout.
#. Every endpoint of the new netlist (register data, reset and clock-gate inputs, macro inputs and output ports) is compared with the start database by the equivalence tool, over the outputs of registers and macros and the input ports, with the start's buffers seen through. The registers whose data function differs, and the registers that the start lacks, take the fan-in cones of the new netlist down to the nets that both share. The copied cells keep the synthesized sizes, and the gates of the old cones that then drive nothing are removed.
#. The new cells are placed in free rows near the logic they connect to, with every start cell held in place. The error flop sits by the output buffer at the east end of the spine, and the counters and read multiplexers by the register file.
#. New flops are scan flops. Each goes into a ``core_clk`` chain of the top, ahead of the nearest chain flop, and no chain takes more than an eighth of them. Each takes its clock from the nearest ``core_clk`` leaf buffer with fewer than eight sinks within 80 um, or from a new leaf buffer, of the size of its neighbours, on a tree net that has room.
#. Setup and hold are repaired with the top's rules kept: the kit update's do-not-use list, ``sg13g2_a21oi_2`` out, the padding of the padded cells and the ``dont_touch`` of the reset hold buffers and the bank input drivers. Only the nets of new, changed or moved cells, and nets that lost a load, are routed again.

The 1.1 top is signed off under a configuration of its own with the top's limits, against the kit-update top as its frozen start, whose outline, pins, pin order and placement it keeps. Every start cell that the ECO removed or moved is listed there with its reason. The lanes are the kit-update lanes and keep their sign-off.

Release 1.2: power recovery
---------------------------

Release 1.2 has the function, ports, registers, clocks, outlines and pins of release 1.1 and draws less power on the workload. Release 1.1 drew 22.80 mW a lane and 146.0 mW for the top with its lanes, and 1.2 must draw at most 85% of that (19.38 mW and 124.1 mW). Most of the 1.1 figure was clocking: every register with an enable was clocked in every cycle and recirculated its value through a multiplexer, and the registers' clock pins alone took 13.7 mW of a lane and 24.4 mW of the top's own 54.8 mW (the measured breakdown is in ``runs/power.rst``). Release 1.2 puts the registers that load under an enable and otherwise hold behind clock gates.

Clock gates
~~~~~~~~~~~

Every gate is a ``jdec_clock_gate`` (the kit's latch-based ``sg13g2_slgcp_1``) with ``scan_en`` as its test enable, so that scan shift clocks every register. A gate's enable is a wide condition formed from flops or through one shallow gate level, and each gated register keeps its exact 1.1 load condition in its data input. A gate that opens more often than needed is therefore harmless, and the enable only has to cover every cycle in which the register can change. Every enable also holds while the domain's reset is asserted (the lane's ``rst_n``, and at the top the flop ``port_block`` or ``ctrl_port_block``, which is high through the reset sequence), because a simulation that starts in reset sees no falling reset edge and takes the reset values only at a clock edge.

The saving is measured register by register against release 1.1 at the workload (runs ``lane-r12-p1`` and ``top-r12-rec`` against ``lane-eco-p1`` and ``top-r11-p1``). It counts the gated registers' own power and leaves out the clock tree, which fell by 0.57 mW in a lane and 1.63 mW at the top.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register group
     - Gates
     - Flops
     - Enable
     - Saving (mW)
   * - lane intake
     - descriptor entries
     - 16
     - 848
     - a valid first or last word of an interval, with the tail at the entry or the one before it
     - 4.06
   * - coefficient writer
     - slot masks, block numbers, components and error flags, a slot a gate
     - 8
     - 696
     - the slot being written, an item for the slot, or the drain loading it
     - 2.57
   * - lane configuration
     - scan configuration copies and the symbol write registers
     - 1
     - 123
     - a configuration write
     - 0.60
   * - QM decoder
     - coder state and DC contexts
     - 1
     - 106
     - arithmetic coding configured, or a decoder start
     - 0.52
   * - drain
     - the loaded slot's head, count, block number and flags
     - 1
     - 99
     - a slot loaded or full
     - 0.20
   * - coefficient writer
     - DC predictors
     - 1
     - 48
     - idle, or a DC item
     - 0.20
   * - bit window
     - second queue word
     - 1
     - 39
     - a fetched word
     - 0.14
   * - lane intake
     - buffer pointers and queue ends
     - 1
     - 22
     - a word, an interval start or a flush
     - 0.08
   * - coefficient writer
     - block buffer write address and data
     - 1
     - 25
     - an item
     - 0.04
   * - Huffman decoder
     - symbol state and cycle C registers
     - 1
     - 76
     - the decoder starting or running
     - 0.01 (it saves in arithmetic scans)
   * - reassembly
     - lane queue entries
     - 16
     - 1,264
     - the spine valid with the entry as the write index
     - 4.72
   * - reassembly
     - slot flags (complete, component and error), four slots a gate
     - 32
     - 512
     - a release of one of the four slots, or a valid last queue head of any lane naming one of them
     - 2.43
   * - reassembly
     - lane queue spines
     - 4
     - 316
     - a gather that is valid and done, or a drain beat arriving
     - 0.66
   * - reassembly
     - drain gathers
     - 4
     - 320
     - a drain beat from the lane
     - 0.68
   * - core registers
     - scan configuration and table write registers
     - 1
     - 129
     - a write access
     - 0.64
   * - core registers
     - busy counter snapshots
     - 1
     - 128
     - an access, or the end of a scan
     - 0.63
   * - core registers
     - error report
     - 1
     - 66
     - an access, or an error block sent
     - 0.32
   * - core registers
     - ``SCAN_CYCLES`` and ``BLOCKS_OUT``
     - 1
     - 56
     - an access, or a block sent
     - 0.24
   * - control bridge
     - read data held for the control side (core clock), and the access registers (control clock)
     - 2
     - 76
     - a request in flight; a complete write or a read address held
     - 0.26
   * - control register file
     - write and read address and data registers (control clock)
     - 2
     - 86
     - a write or read channel valid, or a response pending
     - 0.21

With the 1.1 Huffman table gate, 3,202 of a lane's 3,825 registers and 3,209 of the top's 5,156 are gated.

The slot flags are gated four slots a gate. Two slots a gate, as first planned, would give groups of eight flops, and the gate with the buffer below it costs more than it saves below 16. The enable is the planned one over four slots: the bank grant, the round-robin turn and ``head_taken`` stay in the data input.

These stay on the free-running clocks:

- the lane's port registers and every register that loads in almost every cycle (the bit window's read pipeline, window and first queue word, the Huffman decoder's item outputs, the QM decoder's table word, the writer's item capture and interval counters, the drain's read pipeline and credits), whose gates would be open nearly always;
- the output beat buffer and every register whose load depends on ``m_axis_tready``, and the reassembly's reader, turn, queue pointers, counts and credits, whose loads depend on the bank grant;
- the bank capture registers, which load the bank outputs in every cycle in 1.1, so a gate could only be justified by the memories' hold between reads and the registers would no longer equal those of 1.1 one by one;
- the synchronizers, the reset sequence flops and the bank clear counter, the marker scanner and the dispatcher, and groups of fewer than 16 flops.

The memory enables are unchanged, because they are already access strobes, and the bank clear after every read stays.

Gate enables in time
~~~~~~~~~~~~~~~~~~~~

A gate sits ahead of its registers in the tree, so its enable must settle before the gate's clock edge, which leads the registers' edge by the gate, the buffer below it and the subtree (0.45 to 0.65 ns at the slow corner). The enables are therefore formed from flops or through one gate level, and none of ``m_axis_tready``, the bank grant or the round-robin turn reaches one. The gating checks are timed by sign-off with the rest of the design, and the bank arbitration cone, whose queue entries are now gated, is timed after the tree is built from the gated entries' real clock arrival. Every stage report names the worst enable path: in the routed 1.2 top it runs from a lane queue's count to a slot-flag gate with +1.372 ns, and in the lane from the lane's reset input to a copy of the Huffman symbol gate with +2.062 ns. The top's worst setup path stays the ungated one from ``m_axis_tready`` into the beat buffer (+0.188 ns in sign-off).

Gate tree
~~~~~~~~~

Before the tree is built, each gate's registers are split at the median of their longer side until every part spans at most 200 um, and each part gets its own copy of the gate at the centre of its registers, with the enable and test enable shared. A ``sg13g2_buf_8`` below each copy drives the part, because the drive-1 gate cannot drive a leaf of eight clock pins within the slew limit. The tree is then built below the buffers with the fanout limit of eight. The lane's 33 gates become 104 copies and the top's 64 become 130. The gated tree is about 0.3 ns deeper, so two buffers, not three, delay the lane's register tree behind the memories' branch, and the memory lead stays within 1.0 to 1.5 ns.

How the release is made
~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 and 1.1 sources, bench and scripts are unchanged. The 1.2 RTL is a patch in ``eco/`` on the 1.1 sources, applied by the build to a copy, and the 1.2 design files name that copy. The bench is the 1.1 bench. The equivalence tool proves the 1.2 RTL equal to the 1.1 RTL register by register at each level, with each gate taken as an enable. Both levels are built again from synthesis on the updated kit, with its do-not-use list and RC rules and ``sg13g2_a21oi_2`` kept out, in the floorplans, grids, pin orders and chain plans of the ECO lane and the 1.1 top. Setup repair on global routes then sizes cells down where more than 0.2 ns of slack remains, and the top's fix stage repairs hold to 0.1 ns on extracted wires. Each level has its own sign-off configuration with the 1.2 limits and a ``[frozen]`` table that keeps the outline, pins and pin order of the ECO lane and of the 1.1 top.

Release 1.3: 125 MHz speed grade
--------------------------------

Release 1.3 is a faster speed grade of release 1.2. ``core_clk`` runs at 125 MHz (8.0 ns) and ``ctrl_clk`` at 62.5 MHz (16.0 ns), from the same source with rising edges aligned, and scan shift stays at 20 MHz. Function, ports, registers, outlines, pins and pin order, memories, corners, uncertainty and OCV are those of 1.2. The port budgets stay in nanoseconds (stream 3.9 ns, coefficients 3.1 ns, AXI4-Lite 8.7 ns), because the neighbours' own paths do not shrink with this block's clock, and the asynchronous resets are bounded by one core period, now 8.0 ns. The workload's power at 125 MHz must stay within the 1.2 goals, 19.38 mW a lane and 124.1 mW for the top with its lanes.

What changed and why
~~~~~~~~~~~~~~~~~~~~

The routed 1.2 databases were timed under the 1.3 constraints before any change (``runs/r13_measure.rst``). The lane met 8.0 ns as it stood (+0.257 ns), and the top missed by 0.507 ns in three classes of path, each a part of the reassembly.

.. list-table::
   :header-rows: 1

   * - Class (1.2 at 8.0 ns)
     - Slack
     - Change in 1.3
   * - ``m_axis_tready`` into the beat buffer
     - -0.509 ns
     - output skid: ``m_axis_tready`` reaches only the output select and the two valid flops
   * - queue counts through the grant into the bank pins
     - -0.475 ns
     - bank grants decided a cycle ahead and registered, bank pins from registers
   * - bank outputs into the capture registers
     - -0.219 ns
     - the banks' clock leads the capture registers by about 1.0 ns
   * - the reset into the lanes' ``core_rst_n``
     - -0.283 ns
     - none, an ordinary net that timing repair buffers at 8.0 ns
   * - control-to-core crossing
     - +1.365 ns
     - none
   * - AXI4-Lite ports and gate enables
     - +4.693 ns, +5.51 ns
     - none

The control-to-core crossing keeps its 1.2 form. Its request fields come from gated control registers and the decode into the core registers is shallow, so it has more than a nanosecond to spare at 8.0 ns, and a registered decision would only add a core cycle and a control cycle to every register access. Register access latency is therefore unchanged. The register file's gates keep their enables from ``s_axil_*valid`` through one level, because their setup margin at 16.0 ns is more than 5 ns.

Bank access a cycle ahead
~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank access is decided in the cycle before it and registered, with the same order as in 1.2: at each bank the clear first, then the reader, then the lanes in round-robin order with a turn per bank. The decision reads only registers. For the clear this is the read now at the bank pins, and for the reader it is ``head_ready``, the in-flight count and the read pointer. For a lane it is the beat that will head its queue in the next cycle: the oldest queued beat left after this cycle's write, or the spine's beat joining an empty queue, or the beat entering the spine register, whose valid, bank and slot bits are taken from the gather register a cycle ahead of its data. The decision loads each bank's enable, write enable and address registers, which drive the macro pins, and a one-hot lane select register. The write data pin is the AND-OR of the four lane heads under the registered lane select, and each head is picked from its spine register or queue entry by registered pointers. The clear and the bank wipe write zero, because no lane is selected.

The reader may grant the read of beat 0 in the cycle in which the block's last beat is written, one cycle before the complete flag is set, so ``head_ready`` also takes the lane grants and writes in progress that carry the slot's last beat. Order, the slot flags' meaning, the zero fill and the clear after every read are those of 1.2. The release limit still advances at the clear of the block's last beat.

Release latency under 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The bound stays 6 cycles and the assertion ``release_within_six`` checks it. Each step moves to an earlier cycle, and the bank pins carry each access from a register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - last coefficient in the top's lane-boundary register
   * - 1
     - beat complete in the gather register; its bank write is decided and registered, and ``head_ready`` takes the grant
   * - 2
     - spine register; the bank pins carry the write; the reader decides the read of beat 0
   * - 3
     - bank write, slot complete flag set; the bank pins carry the read of beat 0
   * - 4
     - bank read of beat 0; the pins carry its clear
   * - 5
     - bank output captured in the register at the macro
   * - 6
     - port register, ``m_axis_tvalid`` high

Reader bound and output path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reader counts a beat from its grant decision and uncounts it in the cycle after the port takes it. At full rate a count is held for six cycles (the decision, the read at the pins, the bank output, the capture, the port register and the cycle after the take), so the bound is six beats, and six in flight keep one beat a cycle leaving while ``m_axis_tready`` is high. The reader learns of a take from the output select register, which turns once for each beat taken.

The two port registers are the output skid. The free one takes the oldest overflow beat, or the capture register's beat when no overflow waits, so beat 0 reaches the port in cycle 6. A beat that finds no free port register, or an older beat waiting, goes into a four-entry overflow buffer behind them, which with the two port registers holds the six beats that the count allows. ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` come from the older port register through a 2:1 multiplexer whose select is a register, and ``m_axis_tvalid`` is that entry's valid flop, held low while the ports are blocked. Every load is decided from the valid flops as they stand, so a port register that is taken is refilled one cycle later while the other is presented. ``m_axis_tready`` reaches the output select, the two valid flops and, as in 1.2, the ``block_out`` flops that the core register file counts. Beats leave in order, and ``m_axis_tvalid`` never falls without a handshake except when the ports are blocked for a reset.

Clock gates in 1.3
~~~~~~~~~~~~~~~~~~

The 1.2 gates are kept with their enables, and two groups are new.

.. list-table::
   :header-rows: 1

   * - Register group
     - Gates
     - Flops
     - Enable
   * - bank capture registers, a bank a gate
     - 4
     - 256
     - the bank's registered read flag, in the cycle after its read at the pins
   * - overflow buffer entries, an entry a gate
     - 4
     - 272
     - a captured beat with the entry as the write index

A capture register is clocked only in the cycle after its bank is read, so it needs no load condition in its data input. The port registers, the bank pin registers, the read pipeline, the reader, the turn and the queue pointers and counts stay on the free-running clock. No enable sees ``m_axis_tready``, a grant, the lane select or the turn.

Clock leads
~~~~~~~~~~~

The banks leave the top's register tree and hang on a branch of their own from the ``core_clk`` root: a ``sg13g2_buf_16``, a ``sg13g2_buf_8`` at each bank and a chain of ``sg13g2_buf_1`` at the branch head, added until the banks lead the top's registers by no more than 0.95 ns at the slow corner when the tree is built. Routing adds a little, and the final lead is 0.99 to 1.03 ns. The bank outputs then have 8.0 ns plus the lead for their 6.4 to 6.7 ns clock-to-output, and the bank inputs, which now come from registers, give up the lead. A target of 1.0 ns left the write data through the lane head select with +0.047 ns in sign-off against +0.34 ns at the outputs, so the target is 0.9 ns (``runs/r13_build.rst``). Every stage report checks the lead against 0.8 to 1.3 ns. Three buffers also stand ahead of each reset synchronizer's test bypass input, which only shift mode uses, for the hold of the reset pins timed flat.

The lane's memories lead its registers as in 1.2. Cycle B, from the table RAM into the Huffman decision, reached zero slack at a lead of about 1.12 ns at 8.0 ns, and cycle A's address into the table RAM had +0.378 ns at the 1.2 lead of 1.377 ns, so the lead must lie within 1.15 to 1.70 ns, which every stage report checks. Synthesis at 8.0 ns gives a register tree about 0.1 ns shallower than in 1.2, so three buffers delay it behind the memories' branch.

Lane edge budgets
~~~~~~~~~~~~~~~~~

Every lane port is registered on both sides, and each side keeps 2.5 ns for its own flop, buffer and channel wire, since none of these speeds up with the clock. The lane's own part of an edge path falls from 6.2 to 5.5 ns.

How the release is made
~~~~~~~~~~~~~~~~~~~~~~~

The 1.0, 1.1 and 1.2 sources, bench and scripts build as before. The 1.3 RTL is the patch ``eco/release_1_3.patch`` on the 1.2 sources, applied by the build to a copy, and changes only the reassembly, its queues and the output buffer. The lane's RTL is that of 1.2. Both levels have design files and functional constraints of their own (``core_clk`` 8.0 ns, ``ctrl_clk`` 16.0 ns) and share the shift constraints of 1.2. The speed grade's flow settings (constraints, leads, path classes) are in ``flow/LEVEL/r13.tcl``. Both levels are built again from synthesis on the updated kit in the 1.2 outlines, floorplans, grids, pin orders and chain plans. Each has its own sign-off configuration with the 1.3 limits and a ``[frozen]`` table that keeps the outline, pins and pin order of the 1.2 lane and top. ``VERSION`` reads 0x00010001 as in 1.1 and 1.2.

Release 1.4: monochrome derivative
----------------------------------

Release 1.4 adds a second product beside the full block: a derivative for monochrome images (CT and MR slices) with two Huffman tables resident in each lane (``HUFF_TABLES`` = 2), a table RAM of half the size and smaller outlines at both levels, for die cost. It is built from release 1.3 at 125 MHz (``core_clk`` 8.0 ns, ``ctrl_clk`` 16.0 ns) on the updated kit. The top is ``jdec_mono`` and the lane ``jdec_lane_mono``, with instances ``u_lane0`` to ``u_lane3``, so that both products' netlists and views can sit in one library. Ports, clocks, modes, resets, lane links, register access latency, port budgets, corners, OCV, the release bound of 6 cycles, the throughput ratio of 1.2, the 1.5% static drop a level, the hold-buffer share, layers, pin sides, the 4:3 top with 25 um channels and the lane's 56% starting utilization are those of 1.3, and so are the power ceilings, 19.38 mW a lane and 124.1 mW for the top with its lanes. The full block of releases 1.0 to 1.3 builds to the same files as before.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Full block (1.3)
     - Derivative (1.4)
   * - Huffman tables resident in a lane
     - 4 (DC 0, DC 1, AC 0, AC 1), 1,120 decision flops
     - 2 (DC 0 and AC 0), 560 decision flops
   * - table RAM
     - RM_IHPSG13_1P_512x32_c2_bm_bist, 416.64 x 191.34 um, 6.38 to 6.69 ns clock-to-output at the slow corner
     - RM_IHPSG13_1P_256x32_c2_bm_bist behind ``jdec_sram_1p_256x32``, 416.64 x 118.78 um, 5.13 to 5.44 ns
   * - symbol address
     - word 128 t + i / 2, 9 bits
     - word 128 (t / 2) + i / 2 for t = 0 or 2, 8 bits
   * - QM statistics
     - words 0 to 159, over tables 0 and 1
     - words 0 to 159, over tables 0 and 2
   * - register map
     - 0x080 unlisted
     - ``FEATURES`` at 0x080, bit 0 ``TWO_TABLES``
   * - lane outline
     - 1,570.2 x 842.94 um
     - 1,497.72 x 790.02 um
   * - top outline
     - 3,211.44 x 2,411.64 um
     - 3,066.48 x 2,305.8 um

Function
~~~~~~~~

Only DC table 0 and AC table 0 are resident. A decode of a scan that selects table 1 on table 0 would give wrong coefficients without a flag, so a Huffman ``START`` whose components in use select table 1 of either kind ends in SLVERR and starts nothing. The check is made at ``START`` and not at the component write, because arithmetic scans use the same bits for their conditioning tables and the mode may be written after the components. Writes to tables 1 and 3 are ignored with OKAY, as the 1.3 RTL with two tables already did, so a driver that loads all four tables still works, and the ``START`` check catches a scan that needs them. Arithmetic scans keep two DC and two AC conditioning tables.

On the 256-word RAM the statistics area covers all of table 0 and symbols 0 to 63 of table 2, so an arithmetic scan overwrites tables 0 and 2 rather than 0 and 1. A host that followed the full block's rule would reload tables 0 and 1 and then decode AC codes from statistics bytes. Every accepted arithmetic ``START`` therefore also makes the decision entries of tables 0 and 2 invalid in every lane, and a Huffman scan without a reload ends in ``CODE`` error blocks instead of wrong coefficients. The core register file passes the accepted ``START`` to the lanes as a write to ``CONTROL`` on their configuration bus, and each lane's Huffman decoder clears its present bits on that write when its own copy of ``SCAN_MODE`` says arithmetic. The table clock gate opens for it as for a table write. The invalidation reaches every lane, whether or not the dispatcher gives it an interval of the scan.

``FEATURES`` is a constant of the control register file at 0x080, so it answers while the core domain is in reset. ``VERSION`` stays 0x00010001, because the locked bench reads it after every reset, and 0x080 is an address that no run of the locked bench expects to read 0. The full block reads 0 there, which software takes as four tables.

RTL
~~~

The derivative's sources are the 1.3 sources with ``eco/release_1_4.patch`` applied by the build to a copy. The patch renames the lane and the top, adds the table RAM wrapper, and changes four units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - lane configuration
     - the symbol write address and the decoder's read address mapped onto 8 bits with two tables, the statistics left at words 0 to 159 (an assertion checks that they stay below 160)
   * - Huffman decoder
     - the present bits of both banks cleared by the arithmetic ``START`` on the configuration bus
   * - core register file
     - the ``START`` check on the components in use, and the accepted arithmetic ``START`` passed to the lanes
   * - AXI4-Lite register file
     - ``FEATURES``
   * - lane, top
     - module names, ``HUFF_TABLES`` = 2 as the lane's default, the 256-word table RAM

The other 16 units are proven equal to 1.3 register by register with the equivalence tool (``make mono-equiv-units``), and the top is proven with its lanes and the changed units as boxes.

Size
~~~~

Cells are counted from the synthesized netlists at 8.0 ns on the updated kit. The plan scaled the estimate of 17,000 cells a lane by the two builds of the 1.0 synthesis (15,549 cells with two tables against 18,056 with four, without buffers), which gave about 14,600 without buffers and about 17,150 with them.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Derivative, synthesized
     - 1.3, synthesized
   * - lane, all cells
     - about 17,150
     - 17,483 (3,255 registers)
     - 20,082 (3,825 registers)
   * - lane, without buffers and tie cells
     - about 14,600
     - 16,378
     - 18,743
   * - top's own logic, all cells
     - as 1.3
     - 26,801 (5,373 registers)
     - 26,302 (5,373 registers)

The lane comes out 13% smaller than 1.3 and 2% above the planned count with buffers. Sign-off counts 17,480 cells against the limit of 29,200.

Outlines
~~~~~~~~

The first synthesis with scan flops gives 342,378 um2 of cells in the lane beside its memories' 288,620 um2 (interval buffer 150,650, table RAM 49,488, block buffer 88,482), so 56% of the core needs 1.127 mm2. The lane's aspect is chosen so that the top comes out at 4:3. With two rows of two lanes, a 25 um channel between the lanes of a row, the 680 um spine and the top's 22.68 um margin, a lane core of width w and height h gives a top of 2w + 115.7 by 2h + 770.7 um, and 4:3 with w h = 1.127 mm2 gives a core of 1,474.7 x 764.1 um. On whole sites and rows that is 1,475.04 x 767.34 um inside the lane's 11.34 um margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Against 1.3
   * - lane ``jdec_lane_mono``
     - 1,497.72 x 790.02
     - 1,183,230
     - 10.6% less
   * - top ``jdec_mono``
     - 3,066.48 x 2,305.8 (1.330:1)
     - 7,070,690
     - 8.7% less

The floorplans are those of 1.3, from the same scripts and queries. The lane's north edge holds the interval buffer, the 60 um gap and the table RAM, 1,162 um of the 1,475 um core, and the shorter table RAM leaves 73 um of height free at the north-east. The pin row on the south edge and the block buffer at its east end fit as in 1.3. In the top the lanes' pin edges face the 680 um spine, which holds the top's own logic, the link channels and the 2 x 2 group of banks at its east end, and the lanes stand 25 um apart. After the tree, repair and routing, cells and macros fill 59.5% of the lane's core and 87.3% of the top's, its lanes included. Eight scan chains of 406 and 407 flops run in each lane, nine at the top.

Lane clock lead
~~~~~~~~~~~~~~~

The 256-word table RAM answers 1.25 ns sooner, so cycle B (the table RAM into the Huffman decision) is no longer the lane's tightest path, and the memory lead is set again from the derivative's first placement (``flow/lib/lead_window.tcl``). On the placed lane, with the estimate's lead of 1.2 ns and before any hold buffer, each memory path is read at the slow and fast corners and moved to the lead at which it reaches zero.

.. list-table::
   :header-rows: 1

   * - Path (placed, slow corner)
     - Slack at a lead of 1.2 ns
     - Zero at a lead of
   * - hold into the interval buffer's inputs (the worst memory input)
     - +0.579 ns
     - 0.621 ns
   * - hold into the table RAM's inputs
     - +0.950 ns
     - 0.250 ns
   * - setup from the table RAM (cycle B)
     - +0.992 ns
     - 0.208 ns
   * - setup into the table RAM (cycle A)
     - +0.641 ns
     - 1.841 ns

No memory input falls short of hold at any lead of 0.9 ns or more, at either corner, so the window's lower end comes from the hold of the interval buffer's inputs and its upper end from cycle A. The window is 0.65 to 1.80 ns, and every stage report checks it. The plan's estimate of a lower end near 1.0 to 1.1 ns rested on the memories' largest hold figures with the shortest clock-to-output, which the placed minimum paths do not reach. Two lead buffers, as in 1.2, gave a lead of 1.30 ns in the first build, with cycle A at +0.346 ns and cycle B at +1.160 ns after routing. One buffer gives 1.16 ns and takes 0.29 ns from cycle B, while cycle A stays at +0.356 ns, because its worst path (the bit window's shift into the table RAM address) is limited by its own logic and not by the lead. The lane uses one buffer, and its memory inputs need no hold buffer of their own (hold buffers are 0.50% of the lane's cell area).

The top keeps the 1.3 bank branch and its 0.9 ns target. Its worst path in 1.3, the write data through a lane queue's head select into the banks, was measured first in the new outline: +1.001 ns placed, +0.789 ns after the tree, -0.741 ns on 12 endpoints after detailed routing, and +0.133 ns after the fix stage on extracted wires, as in 1.3. Detailed routing made these nets shorter than their global routes, but the kit's layer RC gives Metal1 no capacitance and Metal5 0.094 fF/um, where the top's extraction gives 0.146 and 0.170 fF/um, so repair on global routes saw the long nets from the queue heads to the banks at about half their capacitance. The derivative top therefore estimates its wires with layer capacitances fitted to its own extraction, and the path keeps +0.752 ns in the flow after routing without the fix stage's help.

The heavier clock wires delay the register tree, and the east banks lead the registers by 0.796 ns after the tree and by 0.81 to 0.86 ns in the final database, so the top's window is 0.75 to 1.3 ns. The later control tree also moves hold at the inputs in shift mode, whose tester budget is zero, so the fix stage repairs shift-mode hold on the extracted wires to 0.15 ns, and each reset synchronizer's first stage has eight hold buffers instead of six.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at the sources of ``eco/release_1_4.patch`` as they stand with this section. The outlines for the limits are the lane's 1,497.72 x 790.02 um (1,183,230 um2) and the top's 3,066.48 x 2,305.8 um (7,070,690 um2). A later change to the derivative's RTL takes its reason from a report, a review or a failing test.

How the release is made
~~~~~~~~~~~~~~~~~~~~~~~

The derivative has design files, functional constraints (``constraints/jdec_lane_mono.func.sdc`` and ``constraints/jdec_mono.func.sdc``, with the 1.3 figures) and sign-off configurations of its own, and shares the shift constraints. Its flow settings are in ``flow/LEVEL/mono.tcl``, which start from those of 1.3, and its stages in ``flow/mono.mk``. The flow takes the derivative's module names from one suffix (``DESIGN_SUFFIX``). The supply feed points of both levels are generated from the routed layouts (``flow/lib/supply_points.py``) into files that the sign-off configurations include. The bench is the locked bench with the release 1.1 patch and ``eco/release_1_4_bench.patch``, which adds the derivative's runs (``tests/mono/README.rst``).

Release 1.5: spare-cell base and metal-only revision
----------------------------------------------------

A block in production is changed late by its metal masks alone, which needs spare cells in the base layers. Release 1.5 has two layouts of the full block at 125 MHz. The base is release 1.3 with spare clusters designed into both levels. The revision is a metal-only change of the base's top that adds ``SCAN_MODE`` bit 4 and reads ``VERSION`` 0x00010002 (see `Extra mask` in the interface). Both keep the 1.3 module names, ports, pins and pin order, outlines, floorplans, clocks, modes, port budgets, corners and limits, and the revision runs on the base lane.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off configuration
     - RTL
   * - base lane, placed four times
     - ``signoff/jdec_lane_r15.toml``
     - 1.3
   * - base top
     - ``signoff/jdec_r15.toml``
     - 1.3
   * - revision of the top, on the base lane
     - ``signoff/jdec_r15_metal.toml``
     - 1.3 with ``eco/release_1_5.patch``

Spare clusters
~~~~~~~~~~~~~~

A cluster holds cells that the 1.3 netlists already use and that the kit update allows. The gates cover the usual late fixes: an inversion, a gating term or a select in a read or set path, and a buffer for a long branch.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count in a cluster
   * - inverter
     - ``sg13g2_inv_2``
     - 2
   * - two-input NAND
     - ``sg13g2_nand2_2``
     - 2
   * - two-input NOR
     - ``sg13g2_nor2_2``
     - 2
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 1, or 2 at the top's register files
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 1
   * - two-input multiplexer
     - ``sg13g2_mux2_1``
     - 1, or 3 at the top's register files
   * - buffer
     - ``sg13g2_buf_2``
     - 1
   * - scan flop with reset
     - ``sg13g2_sdfrbpq_2``
     - 1, or 2 at the top's register files
   * - tie low
     - ``sg13g2_tielo``
     - one for each tie net
   * - antenna diode
     - ``sg13g2_antennanp``
     - 3 in the lane, 5 in the top

Every spare input is tied low. A metal-only change cannot add a diode, so each tie net carries a diode that a revision moves onto a new input net (finding M1). A lane tie net carries seven inputs and a diode, within the kit's fanout limit of eight, so a lane cluster has three tie nets and three diodes. A top tie net carries five inputs and a diode, and a top cluster five diodes, because the first revision brought four new input nets to one cluster. Gate outputs are left open. The gates, ties, diodes and tie nets are marked ``dont_touch`` so that repair neither removes nor resizes them. The flops are left free, because the clock tree builder refuses a ``dont_touch`` sink. A spare flop is a sink of its clock's tree, is reset by the reset net that most registers of that clock share (the domain's synchronized reset), takes ``scan_en`` and sits in the scan chains by place like any other register, with its data input tied. A revision therefore changes no tree sink and no chain, and uses the flop through its data input and output only. Names follow the cluster: ``spareNN_nand0``, ``spareNN_flop_core_clk``, tie nets ``spareNN_lowK``.

Every cell must end within 180 um of a cluster, so that a revision's new net from a cluster to a gate runs no farther than the plan allows. Clusters are placed at global placement, and legalization and repair move cells and clusters by up to about 10 um afterwards, so they are placed for 170 um. The grid is the smallest regular one over the middle 99% of the level's cells whose squares have a half diagonal of at most 170 um, and each point is moved to the nearest cell. Where a memory or a block leaves a gap, or a pin lies beyond reach (repair puts a buffer at each pin later), a further cluster goes at the farthest cell or pin until all are within 170 um. The top adds clusters at the middle of ``u_core_regs`` and ``u_axil_regs`` (each with a flop of each clock, finding M2, three multiplexers and two AOI21), ``u_bridge``, ``u_scanner`` and ``u_reassembly``, where late changes land.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells' extent
     - Grid
     - Clusters
     - Spare cells
     - Share of the 1.3 synthesis
     - Farthest cell, final
   * - lane
     - 1,503 x 765 um
     - 3 by 7
     - 27 (21 on the grid, 6 for reach)
     - 459
     - 2.3% of 20,079
     - 179.7 um
   * - top
     - 3,079 x 654 um
     - 3 by 12
     - 48 (36 on the grid, 5 at named logic, 7 for reach)
     - 1,020
     - 3.9% of 26,294
     - 174.2 um

The plan's estimate of about 20 clusters a lane and 30 in the top, or 1.5% of the cells, took the standard-cell areas as compact. The top's cells fill a strip of the full die width and 654 um height, which no grid of fewer than 36 points covers within 170 um, and the memories and pins of both levels need further clusters, so the counts are set by the reach and not by the 1.5% figure. A cluster takes about 207 um2 in the lane and 232 um2 in the top (about 360 um2 at the register files), so the spares add 5,585 um2 (1.2%) to the lane's cell area and 11,398 um2 (1.8%) to the top's. No spare input toggles, and the spare flops' clock load is their only power.

The base flow
~~~~~~~~~~~~~

The base is placed and routed again from the 1.3 synthesized netlists through the 1.3 flow (``flow/LEVEL/r15.tcl`` starts from the 1.3 settings). The one added step, ``flow/lib/spares.tcl``, runs after global placement and before the chains are stitched, and the legalizer settles the clusters among the placed cells. The top estimates wires with layer capacitances fitted to its own extraction (``flow/jdec/r15_layer_rc.tcl``, ``make r15-layer-rc``), as the 1.4 top does, because the kit's layer RC gives Metal1 no capacitance and Metal5 about half of what extraction gives, and the 1.3 top's write data into the banks closed only by repair on the routed wires. Shift-mode hold is repaired where flat timing needs it, as in 1.3, and not on every path of the top as in 1.4.

The base is proven equal to the 1.3 RTL by sign-off's ``rtl`` and ``equiv`` checks against the 1.3 netlists, and builds to the same files from a fresh clone, because the revision is made against it.

The revision's function
~~~~~~~~~~~~~~~~~~~~~~~

``eco/release_1_5.patch`` changes two units of the 1.3 top. The lanes do not change.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - core register file
     - ``extra_mask``, a ``core_clk`` register on the core reset with its own load (a ``SCAN_MODE`` write accepted while idle), read as bit 4 of ``SCAN_MODE``; the set term of ``scan_error`` takes ``err_extra`` only while ``extra_mask`` is 0
   * - AXI4-Lite register file
     - ``VERSION`` reads 0x00010002

The rest of ``SCAN_MODE`` is loaded on the configuration clock gate. ``extra_mask`` is on the free-running clock with a multiplexer on its input instead, because a spare flop is a sink of the ungated tree and a revision may not move a sink onto a gated branch. The mask acts on the set term alone, so ``STATUS.ERROR`` stays as sticky as in 1.3 (finding M4).

The metal-only ECO
~~~~~~~~~~~~~~~~~~

A revision is a scripted stage on the base top's routed database (``flow/r15_metal.mk``). The patched RTL is synthesized as the 1.3 top is, and that netlist is the reference of the ``equiv`` check. Each endpoint whose function changed is found with the comparison of the 1.1 planner and patched at one pin of the logic that feeds only it, by a function of at most four existing nets built from the spare gate types and proved before use. The new register takes the spare flop of the cluster at ``u_core_regs``. Gates come from the nearest cluster that holds a free one, and a diode of the cluster is moved onto each new input net while diodes last. No cell is added, removed, moved or resized.

Only the changed nets are routed. In a scratch session from the base's DEF every other net becomes special wiring with its shapes, so that the routers take it as fixed, and no clock net may change (finding M3). The routed nets are written into the base's DEF, which must stay byte-identical in every cell, pin, via and unchanged net. Where held wiring closes a spare cell's pins, the plan passes over that cell.

The first revision needs seven cells on this base (``runs/release_1_5_revision.rst``): the spare flop and a multiplexer for ``extra_mask`` and its load, a multiplexer for bit 4 of the read data, a multiplexer in the set term of ``STATUS.ERROR``, and three gates for ``VERSION``. ``VERSION``'s constant bits 0 and 1 are folded into the read multiplexer of ``u_axil_regs`` together with ``ID``, ``IRQ_ENABLE`` and ``STATUS``, so bit 0 takes a NAND2 and bit 1 an AOI21 with an inverter, on existing nets of that multiplexer, and no new select net is needed (finding M5). Six come from the clusters at the register files and the bridge, and the multiplexer of the mask from a grid cluster 146 um from the one at ``u_core_regs``.

How the release is made
~~~~~~~~~~~~~~~~~~~~~~~

The base has design files and constraints of 1.3 and sign-off configurations of its own, and its flow settings are in ``flow/LEVEL/r15.tcl`` (``make r15-lane r15-top``). The revision is made by ``make r15-metal``, which also writes the nets rerouted, the spare cells used, the antenna ratios of new nets without a diode and the spare inventory left (``eco/README.rst``), and signed off by ``signoff/jdec_r15_metal.toml`` (``make signoff-top-r15-metal``). The revision's function is checked by ``make r15-bench`` and ``make r15-faults``, by its sign-off configuration's bench, coverage and mutants, and on its routed netlists by ``make own-checks-r15-metal``. Three checks cover what a metal-only revision needs beyond sign-off:

- ``make r15-masks`` compares the base and revision GDS, each the whole top with its lanes, layer by layer and datatype by datatype, and fails unless every changed layer lies within Metal1 to TopMetal1 and their vias. The changed layers are the masks that the revision orders.
- ``make r15-antenna`` runs a stricter copy of the kit's antenna deck, derived at run time, on the three final GDS. A layer's area counts against a gate only while the net reaches no diffusion at that layer's own connectivity, because the layer is etched before the higher layers that join the net to its driver, and every net is judged by the limits without a diode (finding M1).
- ``make r15-drc-extra`` runs the kit's extra DRC rules on the three layouts, which a release run leaves out above 10,000 cells.

Both layouts are released together from one fresh clone, and their hand-off views are made by ``make handoff-r15``.


Release 1.6: SHORT at the end of a Huffman interval
---------------------------------------------------

Release 1.6 changes one rule of the lane's Huffman decoder in both products. Past an interval's last byte the bit window reads one bits, and no code of a valid table is all ones, so a symbol whose bits left at the end of the data can start no code meets a no-match there. Such a symbol is ``SHORT``, as one that needs bits past the data is, and a no-match found within the data stays ``CODE`` (see `Restart intervals` in the interface). In cycle C the window's over-run flag, taken in cycle B after the shift of the code, now comes before the no-match. Nothing else at the ports or registers changes, and ``VERSION`` and ``FEATURES`` read as before. ``eco/release_1_6.patch`` changes ``jdec_huff_decoder`` alone and applies to the 1.5 revision's sources and to the derivative's.

Each product takes the change as an ECO on its released lane, and its released top places the new lane unchanged.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off configuration
     - Made from
   * - full block's lane, placed four times
     - ``signoff/jdec_lane_r16.toml``
     - the 1.5 base lane, metal only
   * - full block's top
     - ``signoff/jdec_r16.toml``
     - the 1.5 revision's top, unchanged
   * - derivative's lane, placed four times
     - ``signoff/jdec_lane_mono_r16.toml``
     - the 1.4 lane, functional ECO
   * - derivative's top
     - ``signoff/jdec_mono_r16.toml``
     - the 1.4 top, unchanged

The full block's lane
~~~~~~~~~~~~~~~~~~~~~

The 1.5 base lane holds spare clusters, so the change is made in the metal masks alone by the metal-only stage of release 1.5, run on the lane (``make r16-lane``). Only the data input of ``dec_short`` changes function. The plan patches it at one input of the gate that feeds it, with a spare multiplexer that passes 0 there while the over-run flag is set, and moves a diode of the cluster onto each of the three input nets. Six nets are routed again, three of them tie nets. The lane keeps every cell, its clock tree, pins and outline, and changes Metal1 to Metal5 and Via1 to Via4.

The derivative's lane
~~~~~~~~~~~~~~~~~~~~~

The 1.4 lane has no spare cells, so the change is a functional ECO on its routed database with the planner of release 1.1 (``make r16-mono-lane``). The new fan-in cone of ``dec_short`` is copied from the 1.6 lane's synthesis down to the registers, memories and ports that both netlists share, 83 cells in all, and placed in free sites beside the cells that it reads with every start cell held. Two gates of the old cone that drive nothing afterwards are removed. The cone's inputs load three nets of the start beyond the kit's fanout limit of 8, so the design rules are then repaired on the extracted wires, which adds three buffers and sizes up four. Timing is not repaired, because the start met it with room. The clock tree, pins and outline are kept, and only the nets of new and changed cells are routed again.

The tops
~~~~~~~~

Neither top changes. A top's DEF is taken over as the file of its release (``make r16-top r16-mono-top``) once the new lane's LEF is seen to hold the same lines as the old, and its GDS merges the new lane. The top is signed off again on the lane's new timing views and sign-off report, and its own checks run on both new netlists.

How the release is made
~~~~~~~~~~~~~~~~~~~~~~~

``make r16-sources`` writes the 1.6 sources of both products, with the bench patches of ``tests/r16/README.rst``. ``make signoff`` builds and signs off the four layouts (``make signoff-top-mono-r16`` runs the four sign-offs in order) and runs ``make own-checks-r16 own-checks-r16-mono``, ``make r16-bench r16-mono-bench r16-before r16-faults``, the masks of the full block (``make r16-masks``) and the stricter antenna deck on the four GDS (``make r16-antenna``). ``make handoff-r16`` writes both products' views with the ECO note ``eco/release_1_6_note.rst``.
