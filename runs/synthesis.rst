First synthesis and the number of Huffman tables
================================================

The lane was synthesized at the slow corner against the lane's functional constraints, with the memories' clock lead of 1.2 ns given to synthesis as a latency on their clock pins, once with ``HUFF_TABLES`` = 4 (run ``lane-p2``) and once with ``HUFF_TABLES`` = 2 on the same RTL. The top was synthesized against the placed lane's views (run ``top-p1``). Registers are kept by name and none is joined, so the counts include every flop of the RTL.

::

    FLOW-040 19259 cells, 3825 of them registers, area 651425.6; the clock of 8.69 ns is met with 0.02 ns to spare
    FLOW-040 16448 cells, 3259 of them registers, area 605629.1; the clock of 8.69 ns is met with 0.01 ns to spare

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Buffers and ties
     - Cells without them
     - Registers
   * - lane, ``HUFF_TABLES`` = 4
     - 19,259
     - 1,203
     - 18,056
     - 3,825
   * - lane, ``HUFF_TABLES`` = 2
     - 16,448
     - 899
     - 15,549
     - 3,259
   * - top, own logic
     - 24,461
     - 1,821
     - 22,640
     - 5,089

The sign-off counts a design's size without buffers and ties, and by that count four tables (18,056, 6% over 17,000) come nearer the plan than two (15,549, 9% under). ``HUFF_TABLES`` is therefore 4, which also keeps the three-component scans with separate chroma tables that the testbench plays. With buffers counted, two tables would be nearer (16,448 against 19,259). The Huffman decision tables account for the 2,811 cells between the builds.

The top's own logic is 74% over its estimate of 13,000 cells, almost all of it in the reassembly (about 15,500 cells, 3,089 registers in its gather, spine and queue registers and bank capture registers). Its size limit is 1.5 x 26,000 cells, so the size check is not at risk.
