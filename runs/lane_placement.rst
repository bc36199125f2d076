Lane placement on the first full netlist
========================================

Runs ``lane-p1`` and ``lane-p2`` placed the full lane netlist (``HUFF_TABLES`` = 4) on the designed floorplan: the interval buffer and the table RAM on the north edge with their pins facing south, the block buffer mirrored in the south-east corner, every pin on the south edge, 20 um channels along the memories' pin edges, and scan flops swapped in before the grid. Both ran synthesis, floorplan, global placement, scan stitching, repair and legalization with 8 threads. Timing is at the slow corner with 5% derates and 0.26 ns setup uncertainty on ideal clocks, with the memories' clock pins leading by the planned 1.2 ns.

The first outline (1,520 x 813 um, from the plan's estimate) came out at 60% after the scan swap, four points over the 56% target, because the cells with scan flops took 388,200 um2 against the 372,000 um2 estimate. The second outline (1,570 x 843 um) is sized from that figure and holds 56%.

::

    floorplan: die 1570.38 x 842.94 um, 217 rows of 3224 sites
    Design area 707057 um^2 56% utilization.
    scan: chain 0 holds 478 flops
    stage 2_place: wns 1.071 tns 0.000

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization at floorplan
     - Setup WNS (ns)
     - Worst path
   * - ``lane-p1``
     - 1,520 x 813
     - 60%
     - +1.11
     - table RAM to the Huffman decoder's bank select
   * - ``lane-p2``
     - 1,570 x 843
     - 56%
     - +1.07
     - table RAM to the Huffman decoder's bank select

The worst paths start at the table RAM's output in Huffman cycle B, as planned. The one-cycle decision loop has more than 1.5 ns to spare. Hold, the clock tree, routing and extraction were not run, and the lead is an ideal latency until the tree exists.
