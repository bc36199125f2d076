Top placement with the placed lane's views
==========================================

Run ``top-p1`` synthesized the top against the Liberty view of the placed lane (``lane-p2``) and placed it on the designed floorplan: lanes 0 and 1 in the north row, lanes 2 and 3 mirrored in the south row, 25 um channels within each row, a 680 um spine with the four banks in a 2 x 2 group at its east end, the stream and register pins on the west edge and the coefficient pins on the east edge. The die came out at 3,212 x 2,412 um (1.332). Timing is at the slow corner on ideal clocks, with the lanes as their views, so paths inside a lane are not in it.

::

    floorplan: die 3211.8 x 2411.64 um, 626 rows of 6596 sites
    scan: chain 0 holds 616 top flops and four lanes
    scan: chain 8 holds 146 flops
    stage 2_place: wns 1.112 tns 0.000

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - own cells after synthesis (all, and without buffers and ties)
     - 24,461 and 22,640
   * - registers
     - 5,089
   * - setup WNS, slow corner
     - +1.11 ns (bank 1 output to its capture register)
   * - next path
     - +1.18 ns (the synchronized core reset to ``u_lane1``)
   * - hold before the clock tree
     - -0.11 ns at the banks' inputs, which the tree's repair takes up
   * - global placement overflow at the end
     - 0.10

The top's own logic is 22,640 cells against the 13,000 of the plan. The reassembly alone is about 15,500, because its four-beat queues, spine and gather registers and the 4 x 64 bank capture registers hold about 3,100 flops (its owner's synthesis, with its own constraints). The size limit of the sign-off is 1.5 x 26,000 cells, so it passes, but the whole design is about 101,500 cells against 81,000. The floorplan, the orientations, the 25 um channels, the pin sides and the nine chains pass the target check, and a scan-shift simulation of the placed netlist through all nine chains (2,528 flops in chains 0 to 7) passes.
