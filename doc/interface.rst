Interface
=========

Budgerigar-JDEC is seen from outside through four ports: the scan data stream, the coefficient stream, the AXI4-Lite register slave and one interrupt. This chapter gives everything at those ports and at the lane boundary that a testbench or an integrator needs. Sizes, clocks and the floorplan are in the specification.

Top-level ports
---------------

All inputs are sampled and all outputs are driven on the rising edge of the clock named in the table. ``ctrl_clk`` is ``core_clk`` divided by two, from the same source, with rising edges aligned.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 115 MHz (125 MHz in the release 1.3 speed grade)
   * - ``ctrl_clk``
     - in
     - 1
     - 
     - control clock, 57.5 MHz (62.5 MHz in release 1.3)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - core_clk
     - scan data, byte 0 (bits 7:0) first
   * - ``s_axis_tkeep``
     - in
     - 4
     - core_clk
     - byte qualifiers; bytes with the bit low are skipped
   * - ``s_axis_tlast``
     - in
     - 1
     - core_clk
     - last beat of the scan's packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - core_clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core_clk
     - beat accepted when both are high
   * - ``m_axis_tdata``
     - out
     - 64
     - core_clk
     - four coefficients, see `Coefficient stream`_
   * - ``m_axis_tuser``
     - out
     - 3
     - core_clk
     - bits 1:0 component, bit 2 error block
   * - ``m_axis_tlast``
     - out
     - 1
     - core_clk
     - beat 15 of a block
   * - ``m_axis_tvalid``
     - out
     - 1
     - core_clk
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - core_clk
     - beat taken when both are high
   * - ``s_axil_awaddr``
     - in
     - 12
     - ctrl_clk
     - write address (byte address)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ctrl_clk
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ctrl_clk
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ctrl_clk
     - write strobes; only 4'b1111 is performed
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ctrl_clk
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ctrl_clk
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ctrl_clk
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - ctrl_clk
     - read address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ctrl_clk
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ctrl_clk
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ctrl_clk
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ctrl_clk
     - read data handshake
   * - ``irq``
     - out
     - 1
     - ctrl_clk
     - level interrupt
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - 
     - scan chains 0 to 8; ``scan_out`` is driven low until the chains are stitched

Scan data stream
----------------

The host starts a scan by writing ``CONTROL.START`` and then sends the entropy-coded segment of exactly one scan as one AXI4-Stream packet. The packet starts with the first byte after the SOS header and ends with ``tlast``. Bytes are taken in order from byte 0 to byte 3 of each beat, and a byte whose ``tkeep`` bit is low is skipped. A beat with ``tkeep`` all low is accepted and carries no data.

``s_axis_tready`` is low from reset, and from the acceptance of ``tlast``, until the next ``START``. It is also low while the core domain is in reset or clearing the reorder banks, and whenever the lane that takes the current interval has no free interval-buffer word.

Markers are recognized in the stream as follows.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Meaning
     - Action
   * - ``FF 00``
     - stuffed zero
     - passed to the lane, which drops the ``00``
   * - ``FF FF``
     - fill byte
     - the first ``FF`` is dropped
   * - ``FF D0`` to ``FF D7``
     - RST0 to RST7
     - ends the current interval, see `Restart intervals`_
   * - ``FF D9``
     - EOI
     - ends the scan's data; all bytes after it up to and including the ``tlast`` beat are discarded
   * - ``FF`` followed by any other byte
     - unexpected marker
     - both bytes are dropped and ``ERROR_FLAGS.MARKER`` is set

A marker may straddle two beats. A scan whose packet ends with ``tlast`` before EOI is truncated, and ``ERROR_FLAGS.TRUNCATED`` is set. The interval that the packet's end cuts is decoded from the data that arrived, a Huffman one up to its ``SHORT`` error and an arithmetic one reading zeros past the cut, so only ``TRUNCATED`` marks an arithmetic cut. Every interval not received leaves as error blocks. ``TRUNCATED`` is set by a missing EOI even when every interval was received, and also by an EOI that comes before the last interval, whose missing intervals then leave as error blocks.

Restart intervals
-----------------

Let B be the sum of the blocks per MCU of the scan's components, N = ``MCU_COUNT`` x B the scan's blocks and S = ``RESTART_INTERVAL`` x B the blocks of a full interval (S = N when ``RESTART_INTERVAL`` is 0). Interval i (from 0) holds min(S, N - iS) blocks, numbered from iS, and the scan has ceil(N / S) intervals. Block numbers are 20 bits wide, so N must be below 1,048,576. Interval i is followed by RST(i mod 8), except the last.

When the scanner meets RSTm after interval i with m different from i mod 8, the (m - i) mod 8 markers in between were lost. Interval i keeps the data that was sent, the following (m - i) mod 8 intervals are completed as error blocks, and ``ERROR_FLAGS.RESTART`` is set. Data after the scan's last interval is discarded and sets ``ERROR_FLAGS.EXTRA``. An RST marker after the last interval sets ``EXTRA``, and ``RESTART`` too when its index is not the one that would follow that interval. A lost count that reaches past the last interval sets ``RESTART`` and ``EXTRA``.

A lane decodes exactly the blocks of its interval. Data left in the interval after its last block is ignored. The precision limits a magnitude category to 11 for a DC difference and 10 for an AC coefficient at 8 bits, and to 15 and 14 at 12 bits. In a Huffman interval a symbol that needs bits past the interval's last byte, also one whose bits left match no code, is an error (``ERROR_FLAGS.SHORT``), because the decoder needs up to 16 bits to find that no code matches. A code that matches no table entry within the data, a coefficient index beyond 63 or a category above the limit is an error too (``ERROR_FLAGS.CODE``). A ZRL that reaches coefficient 63 ends the block. In an arithmetic interval, a magnitude whose Sz = \|V\| - 1 needs more bits than that limit, or a zero run past coefficient 63, stops the interval with ``CODE``. An arithmetic-coded interval reads zeros past its end, as the QM decoder does at a marker, and raises no ``SHORT`` error. The block that holds the error and every later block of the interval leave as error blocks.

Coefficient stream
------------------

Every block of the scan leaves as 16 beats, in block order, which is the coding order: MCU by MCU, and within an MCU the blocks of component 0, then 1, then 2. Beat j carries the quantized coefficients 4j to 4j + 3 in natural (row-major) order, coefficient 4j + k in bits 16k + 15 to 16k as a signed two's complement value. ``tlast`` is high on beat 15. ``tuser`` is constant over a block: bits 1:0 give the block's component and bit 2 marks an error block, whose 64 coefficients are all zero.

A coefficient that the scan does not code is zero. DC values are the sum of the predictor and the decoded difference, wrapped to 16 bits; the predictor of each component is zero at the start of every interval.

Exactly N blocks leave for each started scan, whatever errors occur.

Registers
---------

The register file is on ``ctrl_clk``. Registers in the core domain are reached through the control bridge, which takes a few control cycles and serializes accesses. Every access completes with a response: a register not listed reads 0 and ignores writes, with OKAY. Bits outside a register's fields read 0 and ignore writes. A write to a read-only register is ignored and a read of a write-only register returns 0, both with OKAY. Registers are 32-bit words, so address bits 1:0 are ignored, and responses are OKAY or SLVERR, so bit 0 of ``bresp`` and ``rresp`` is always 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - control
     - RO
     - 0x4A444543
     - the block's identifier
   * - 0x004
     - ``IRQ_ENABLE``
     - control
     - RW
     - 0
     - bit 0 done, bit 1 error
   * - 0x008
     - ``STATUS``
     - control
     - RO
     - see text
     - bit 0 ``BUSY`` (scan running), bit 1 ``DONE``, bit 2 ``ERROR``, bit 3 ``READY`` (a scan can start), bit 4 ``CORE_RESET`` (the core domain is in reset)
   * - 0x00C
     - ``VERSION``
     - control
     - RO
     - 0x00010001
     - bits 31:16 major and bits 15:0 minor release number of the register map (release 1.1 and later)
   * - 0x010
     - ``CONTROL``
     - core
     - WO
     - 
     - bit 0 ``START``, bit 1 ``CLEAR_DONE``, bit 2 ``CLEAR_ERROR``, bit 3 ``SNAPSHOT``; reads 0
   * - 0x014
     - ``SCAN_MODE``
     - core
     - RW
     - 0
     - bit 0 arithmetic coding, bit 1 12-bit precision, bits 3:2 components minus one
   * - 0x018
     - ``MCU_COUNT``
     - core
     - RW
     - 0
     - bits 19:0 MCUs in the scan
   * - 0x01C
     - ``RESTART_INTERVAL``
     - core
     - RW
     - 0
     - bits 15:0 MCUs per interval, 0 for none
   * - 0x020, 0x024, 0x028
     - ``COMPONENT0`` to ``COMPONENT2``
     - core
     - RW
     - 1
     - bits 2:0 blocks per MCU (1 to 4), bit 4 DC table, bit 5 AC table
   * - 0x030
     - ``ARITH_COND``
     - core
     - RW
     - 0x05051010
     - bits 3:0 L and 7:4 U of DC table 0, bits 11:8 L and 15:12 U of DC table 1, bits 23:16 Kx of AC table 0, bits 31:24 Kx of AC table 1
   * - 0x040
     - ``ERROR_FLAGS``
     - core
     - RO
     - 0
     - bit 0 ``CODE``, bit 1 ``SHORT``, bit 2 ``RESTART``, bit 3 ``TRUNCATED``, bit 4 ``MARKER``, bit 5 ``EXTRA``
   * - 0x044
     - ``BLOCKS_OUT``
     - core
     - RO
     - 0
     - bits 23:0 blocks sent since the scan started
   * - 0x048
     - ``SCAN_CYCLES``
     - core
     - RO
     - 0
     - core cycles from the first accepted stream beat to the last coefficient beat, both counted, held at the end of the scan
   * - 0x04C
     - ``ERROR_BLOCKS``
     - core
     - RO
     - 0
     - bits 23:0 error blocks sent since the scan started (release 1.1 and later)
   * - 0x050 to 0x05C
     - ``LANE_BUSY0`` to ``LANE_BUSY3``
     - core
     - RO
     - 0
     - each lane's busy cycles in the scan, as held by the last snapshot
   * - 0x060
     - ``FIRST_ERROR``
     - core
     - RO
     - 0
     - bits 19:0 number of the first error block sent since the scan started, bit 31 ``VALID`` (release 1.1 and later)
   * - 0x064
     - ``LAST_ERROR``
     - core
     - RO
     - 0
     - bits 19:0 number of the latest error block sent since the scan started, bit 31 ``VALID`` (release 1.1 and later)
   * - 0x080
     - ``FEATURES``
     - control
     - RO
     - see text
     - bit 0 ``TWO_TABLES``: only Huffman tables 0 and 2 are resident (release 1.4, monochrome derivative)
   * - 0x400 to 0x4FF
     - ``HUFF_CODE``
     - core
     - WO
     - 
     - Huffman decision tables, see `Huffman tables`_
   * - 0x800 to 0xBFF
     - ``HUFF_SYMBOL``
     - core
     - WO
     - 
     - Huffman symbol values, see `Huffman tables`_

``STATUS.DONE`` and ``STATUS.ERROR`` are held in the core domain until the host clears them through ``CONTROL``, and the register file samples them in every control cycle. ``DONE`` is set when the scan's packet has ended (``tlast`` accepted) and its last coefficient beat has been taken. ``ERROR`` is set with any bit of ``ERROR_FLAGS``, which keeps each cause until ``CLEAR_ERROR``. ``irq`` is high while (``DONE`` and ``IRQ_ENABLE`` bit 0) or (``ERROR`` and ``IRQ_ENABLE`` bit 1).

``START`` clears ``ERROR_FLAGS``, ``BLOCKS_OUT``, ``SCAN_CYCLES`` and the live busy counters, sets ``BUSY`` and opens the stream port. ``SNAPSHOT`` copies the live busy counters into ``LANE_BUSY0`` to ``LANE_BUSY3``, and so does the end of a scan. ``LANE_BUSY0`` to ``LANE_BUSY3`` keep the last snapshot until the next one.

Error report
~~~~~~~~~~~~

Release 1.1 adds ``VERSION``, ``ERROR_BLOCKS``, ``FIRST_ERROR`` and ``LAST_ERROR``. In release 1.0 they are unlisted addresses and read 0. An error block is a block sent with ``m_axis_tuser`` bit 2 set, and it counts when its beat 15 is taken at the port. Blocks leave in number order, so the number of the k-th block sent in a scan (from 0) is k, and an error block's number is the value that ``BLOCKS_OUT`` held before that block was counted. ``ERROR_BLOCKS`` counts the error blocks. ``FIRST_ERROR`` takes the number of the first error block and sets ``VALID``, and later error blocks leave it unchanged. ``LAST_ERROR`` takes the number of every error block and sets ``VALID``. In a scan without an error block both read 0, with ``VALID`` low. When ``ERROR_BLOCKS`` is below ``LAST_ERROR`` - ``FIRST_ERROR`` + 1 the damage is split into separate regions, and each block's own flag stays on ``m_axis_tuser`` bit 2.

``VERSION`` gives the release of the register map, not of the build. Release 1.2 changes only the power drawn and keeps the register map and the port behaviour of release 1.1, so it reads 0x00010001 as 1.1 does, and software cannot tell the two builds apart by their registers.

Release 1.3 is a speed grade of 1.2 with the same register map, register access latency in control cycles and port behaviour, so it also reads 0x00010001, and software cannot tell the speed grades apart by their registers. Cycle counts at the coefficient port can differ from 1.2 by a few cycles, since the reassembly decides its bank accesses a cycle earlier, but the beats, ``m_axis_tuser`` and ``m_axis_tlast`` leave in the same order.

Products
~~~~~~~~

Release 1.4 adds a second product, the monochrome derivative ``jdec_mono``, beside the full block ``jdec``. It has the ports, clocks, resets, register map and register access latency of release 1.3, and keeps only Huffman tables 0 and 2 in each lane (see `Huffman tables`_). Software tells the products apart by ``FEATURES``: the derivative reads 0x00000001 there, and the full block, where 0x080 is an unlisted address, reads 0, which means four tables. ``FEATURES`` is in the control domain, so it can be read while the core domain is in reset, and a write to it is ignored with OKAY. ``VERSION`` reads 0x00010001 on both products.

The three registers are updated in the cycle after the block's beat 15 is taken, together with ``BLOCKS_OUT``, and read through the control bridge like ``BLOCKS_OUT``, so a read returns one consistent value of each register. ``START`` clears them with the other scan counters, and a core reset clears them. A control reset alone leaves them unchanged. A scan has fewer than 2^20 blocks, so ``ERROR_BLOCKS`` never wraps.

Extra mask
~~~~~~~~~~

Release 1.5 is made as two layouts of release 1.3: a base, whose behaviour at the ports and registers is exactly that of 1.3 and which reads ``VERSION`` 0x00010001, and a metal-only revision of the base, which adds one register bit and reads ``VERSION`` 0x00010002 (register map 1.2). Everything else in this section is about the revision.

``SCAN_MODE`` bit 4 is ``EXTRA_MASK``. It is in the core domain, read-write, and reads back as written. A core reset clears it, and a control reset alone leaves it unchanged. A write to ``SCAN_MODE`` while ``BUSY`` is refused with SLVERR and changes none of its bits, as in release 1.3. Bits 31:5 read 0 and ignore writes.

While ``EXTRA_MASK`` is 1, a condition that sets ``ERROR_FLAGS.EXTRA`` still sets that flag, but it does not set ``STATUS.ERROR``, so no error interrupt follows from it. The bit is taken in the cycle in which the condition is met. Only the setting of ``ERROR`` is masked. An ``ERROR`` that is already set stays set until ``CLEAR_ERROR``, a ``START`` clears ``ERROR_FLAGS`` and leaves ``ERROR`` as it is, and every other flag sets ``ERROR`` as before, whatever the mask. A host that accepts scans ending with an empty interval before EOI or with bytes after the last interval sets the bit and still reads the cause in ``ERROR_FLAGS``. With ``EXTRA_MASK`` at 0 the revision behaves as release 1.3, apart from ``VERSION``.

The following outcomes are those that a bench checks.

.. list-table::
   :header-rows: 1

   * - Sequence
     - Outcome
   * - ``EXTRA_MASK`` 0, a scan with a superfluous restart marker before EOI
     - ``ERROR_FLAGS`` 0x20, ``ERROR`` set, ``irq`` high with ``IRQ_ENABLE`` bit 1, coefficients as in release 1.3
   * - ``EXTRA_MASK`` 1, the same scan
     - ``ERROR_FLAGS`` 0x20, ``ERROR`` clear, ``irq`` low, the same coefficients
   * - ``EXTRA_MASK`` 0 or 1, bytes after the last interval
     - as the two rows above
   * - ``EXTRA_MASK`` 0, an EXTRA scan, then ``START`` of a clean scan without ``CLEAR_ERROR``
     - ``ERROR`` and ``irq`` stay set across the ``START`` and the clean scan, ``ERROR_FLAGS`` reads 0 after the ``START``
   * - ``EXTRA_MASK`` 1, an EXTRA scan, then a clean scan
     - ``ERROR`` and ``irq`` stay clear before and after the ``START``
   * - ``EXTRA_MASK`` 1, a scan with a CODE error and an EXTRA tail
     - ``ERROR_FLAGS`` 0x21, ``ERROR`` set
   * - write 0x1F to ``SCAN_MODE`` while idle, read back
     - 0x1F; a write of 0x10 while ``BUSY`` gets SLVERR and the bit keeps its value
   * - ``EXTRA_MASK`` 1, control reset alone
     - ``SCAN_MODE`` still reads bit 4 set after the reset
   * - ``EXTRA_MASK`` 1, core reset alone
     - ``SCAN_MODE`` reads 0 after the reset
   * - read ``VERSION`` after power-on reset
     - 0x00010002 on the revision, 0x00010001 on the base

Huffman tables
--------------

Table index t selects DC table 0 (t = 0), DC table 1 (1), AC table 0 (2) or AC table 1 (3). A component's DC table bit selects t = 0 or 1 and its AC table bit t = 2 or 3. The monochrome derivative holds only tables 0 and 2 (see `Two resident tables`_).

The decision entry of table t and code length L (1 to 16) is at 0x400 + 0x40 t + 4 (L - 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - the largest code of length L, right-aligned
   * - 16
     - the table has codes of length L
   * - 31:24
     - offset: the index of the first symbol of length L minus the smallest code of length L, modulo 256

A code word is the shortest prefix c of length L of the remaining bits for which bit 16 of entry L is set and c is at most the largest code. Its symbol is number (c + offset) mod 256 of the table's symbol list.

Symbols are written four at a time: the word at 0x800 + 0x100 t + 4k holds symbols 4k to 4k + 3 of table t, symbol 4k + b in bits 8b + 7 to 8b.

Both windows are written before the scan starts. The decision entries of every table are invalid after a core reset. An arithmetic scan overwrites the symbols of tables 0 and 1 (the statistics area), which must be written again before the next Huffman scan.

Two resident tables
~~~~~~~~~~~~~~~~~~~

The monochrome derivative (``FEATURES.TWO_TABLES`` set) holds only DC table 0 (t = 0) and AC table 0 (t = 2). A ``HUFF_CODE`` or ``HUFF_SYMBOL`` write to table 1 or 3 is ignored with OKAY, and gets SLVERR while ``BUSY`` like every table write. A ``START`` of a Huffman scan (``SCAN_MODE`` bit 0 clear) in which a component in use, ``COMPONENT0`` to ``COMPONENTn`` for n = ``SCAN_MODE[3:2]``, has bit 4 or bit 5 set is not performed: it ends in SLVERR, ``BUSY`` stays low, no register is cleared and no stream beat is accepted. The check reads the registers as they stand at the ``START``, so the order in which ``SCAN_MODE`` and the components were written does not matter, and components above ``SCAN_MODE[3:2]`` are not checked. Arithmetic scans use bits 4 and 5 for their conditioning tables and are never refused for them.

The derivative's table RAM has 256 words. The symbols of table t sit at word 128 (t / 2) + i / 2, and the statistics of an arithmetic scan fill words 0 to 159 as on the full block, which are all the symbols of table 0 and symbols 0 to 63 of table 2. An arithmetic scan therefore overwrites tables 0 and 2, and every accepted arithmetic ``START`` also makes the decision entries of tables 0 and 2 invalid in every lane. A Huffman scan that follows must write both tables again, decision entries and symbols. Without the reload every code matches no entry, and each interval ends at its first symbol in error blocks, with ``ERROR_FLAGS.CODE``, or with ``SHORT`` where fewer than 16 bits of the interval are left there (see `Restart intervals`_). A reload of table 0 alone leaves table 2 invalid, so each interval ends at its first AC code.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a write to ``SCAN_MODE`` to ``ARITH_COND``, ``HUFF_CODE`` or ``HUFF_SYMBOL`` while ``BUSY``
     - not performed, SLVERR
   * - ``START`` while ``BUSY`` or while not ``READY``
     - ignored, SLVERR
   * - on the derivative, a Huffman ``START`` whose components in use select table 1 of either kind
     - not performed, SLVERR, nothing cleared or started; ``CLEAR_DONE``, ``CLEAR_ERROR`` and ``SNAPSHOT`` in the same write are performed, as with a ``START`` refused while ``BUSY``
   * - on the derivative, a ``HUFF_CODE`` or ``HUFF_SYMBOL`` write to table 1 or 3 while idle
     - ignored, OKAY
   * - a write with ``wstrb`` other than 4'b1111
     - not performed, SLVERR
   * - any access to a core-domain register while the core domain is in reset
     - not performed, SLVERR, read data 0
   * - a write and a read presented in the same control cycle
     - the write is performed first; a read of the written register returns the new value
   * - ``CLEAR_DONE`` or ``CLEAR_ERROR`` in the cycle that sets the flag
     - the flag stays set
   * - a control reset while a scan runs
     - the scan finishes; ``DONE`` and ``ERROR`` are seen again after the reset, ``IRQ_ENABLE`` is 0 until written
   * - a core reset while a scan runs
     - the scan is abandoned, the stream port and the coefficient port drop ``tvalid`` and ``tready``, and the Huffman decision tables become invalid
   * - a lane's bank write and the bank reader on one bank in one cycle
     - the reader goes first, and the write waits; so does a write that meets a clear
   * - two lanes' writes to one bank in one cycle
     - the lanes take turns in round-robin order; each lane's words reach the banks in the order it drained them

Lane ports
----------

``jdec_lane`` is clocked by ``core_clk`` alone, and so is the derivative's ``jdec_lane_mono``, which has the same ports. Every port except ``core_clk``, ``core_rst_n`` and ``scan_en`` is registered inside the lane, and the top registers the other end, so a value takes two cycles from one register to the other. No ready signal crosses the boundary: the dispatcher and the reassembly unit count credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chains
   * - ``ivl_valid``
     - in
     - 1
     - an interval word for this lane
   * - ``ivl_data``
     - in
     - 32
     - interval bytes, first byte in bits 7:0
   * - ``ivl_bytes``
     - in
     - 3
     - valid bytes of the word (0 to 4); every word but the last of an interval carries 4
   * - ``ivl_first``
     - in
     - 1
     - first word of an interval
   * - ``ivl_last``
     - in
     - 1
     - last word of an interval
   * - ``ivl_skip``
     - in
     - 1
     - with ``ivl_first``: the interval was lost; complete its blocks as error blocks (the word is also the last, with 0 bytes)
   * - ``ivl_block``
     - in
     - 20
     - with ``ivl_first``: number of the interval's first block
   * - ``ivl_count``
     - in
     - 20
     - with ``ivl_first``: blocks in the interval, at least 1
   * - ``ivl_word_credit``
     - out
     - 1
     - one interval-buffer word freed
   * - ``ivl_desc_credit``
     - out
     - 1
     - one interval descriptor freed
   * - ``cfg_we``
     - in
     - 1
     - a performed write to ``SCAN_MODE``, ``MCU_COUNT``, ``RESTART_INTERVAL``, ``COMPONENT0`` to ``COMPONENT2``, ``ARITH_COND``, ``HUFF_CODE`` or ``HUFF_SYMBOL``, with its word address on ``cfg_addr``, and on the derivative also an accepted arithmetic ``START``, as a write to ``CONTROL``
   * - ``cfg_addr``
     - in
     - 10
     - word address (bits 11:2 of the register offset)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``drn_valid``
     - out
     - 1
     - a coefficient of a finished block
   * - ``drn_data``
     - out
     - 16
     - coefficient value
   * - ``drn_pos``
     - out
     - 6
     - natural position 0 to 63
   * - ``drn_block``
     - out
     - 7
     - block number modulo 128 (its reorder slot)
   * - ``drn_comp``
     - out
     - 2
     - block's component
   * - ``drn_error``
     - out
     - 1
     - the block is an error block
   * - ``drn_last``
     - out
     - 1
     - last coefficient of the block
   * - ``drn_credit``
     - in
     - 1
     - one gathered word left the top's queue
   * - ``rel_limit``
     - in
     - 20
     - release limit: block n may drain while n < ``rel_limit`` + 128
   * - ``sts_busy``
     - out
     - 1
     - the lane was busy in this cycle
   * - ``sts_idle``
     - out
     - 1
     - no interval held and nothing left to drain
   * - ``sts_err_code``
     - out
     - 1
     - pulse: an interval ended with a bad code
   * - ``sts_err_short``
     - out
     - 1
     - pulse: an interval ended before its last block

The dispatcher holds 512 word credits and 16 descriptor credits for each lane after reset. It spends one word credit for each word it sends and one descriptor credit for each interval. A lane returns a word credit when it has read the word from its interval buffer and a descriptor credit when it has finished the interval and flushed its remaining words.

A lane drains the written positions of a finished block in natural order, one a cycle. Position 0 is written in every block that is not an error block, whatever its value. A block that has no written position drains as one coefficient, position 0, value 0. The lane holds 4 gather credits after reset and spends one for each group of four positions (4j to 4j + 3) in which it sends a coefficient; the top returns one when that group's word leaves its queue for a bank.
