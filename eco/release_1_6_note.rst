Release 1.6: ECO note
=====================

Release 1.6 takes the ``SHORT`` rule of the lane's Huffman decoder (the specification's Release 1.6 section) into both products as an ECO on each released lane. Each product's top is its released layout, unchanged, with the new lane in its four places, so only the lane's views and every GDS that holds the lane change. The figures below come from ``make r16-lane r16-mono-lane`` and the stage reports that the hand-off carries beside this note.

Full block: ``jdec_lane`` on the 1.5 base lane, metal only
----------------------------------------------------------

No cell was added, removed, moved or resized. The clock tree, ports, pins, pin order and outline are those of the 1.5 base lane, and so are the top's DEF, netlist and parasitics (the 1.5 revision's).

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Place (um)
     - Function
   * - ``spare09_mux``
     - sg13g2_mux2_1
     - 564.48, 412.02 (grid cluster ``spare09``)
     - passes 0 into input A of ``_32363_`` (a NOR3 of ``dec_short``'s data input) while ``u_huff_decoder.short_code_c`` is set, and ``_04612_`` otherwise

Six nets were routed again: ``_04612_`` (365.2 um), ``u_huff_decoder.short_code_c`` (326.4 um), the new net ``eco16_net_1`` (311.0 um) and the three tie nets of ``spare09`` (24 to 39 um). The cluster's three diodes were moved onto the three input nets, so every changed net has one. The new path keeps +1.857 ns of setup at the slow corner and +0.536 ns of hold at the fast corner (``metal_eco.rpt``).

The plan first chose the multiplexers of ``spare10`` and ``spare11``, nearer to the gate. Held Metal2 wiring closed a pin of each, so the route left a violation there, and the plan passed over them. They are listed as closed in ``spare_inventory.txt``, which gives the spares left in every cluster: 54 inverters, 54 NAND2, 54 NOR2, 27 AOI21, 27 OAI21, 24 multiplexers, 27 buffers, 27 flops and 76 diodes.

The lane's GDS, and the top's with its lanes, differ from those of 1.5 on nine drawing layers, which are the masks that the release orders: Metal1 to Metal5 and Via1 to Via4 (``mask_list_lane.txt`` and ``mask_list.txt``).

Derivative: ``jdec_lane_mono`` on the 1.4 lane, functional ECO
--------------------------------------------------------------

The 1.4 lane has no spare cells. The new fan-in cone of ``dec_short`` was copied from the 1.6 lane's synthesis and placed in free sites with every start cell held, and the design rules were then repaired on the extracted wires. No start cell moved. The clock tree, ports, pins, pin order and outline are those of 1.4, and so are the top's DEF, netlist and parasitics.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Area (um2)
   * - cone of ``dec_short``, added (``eco_plan.txt``)
     - 83: 20 NOR2, 26 inverters, 10 NAND2, 8 AOI21, 7 buffers, 2 OAI21, 2 AOI221, 2 OR2 and one each of OR3, NOR3, XNOR2, AO21, AND2 and NAND2B
     - +636.85
   * - buffers added by the design-rule repair (fanout)
     - 3 (``fanout7732`` to ``fanout7734``)
     - +21.77
   * - buffers sized up by the repair
     - 4 (``rebuffer1116``, ``rebuffer2342``, ``rebuffer2429`` to ``buf_2``, ``rebuffer1132`` to ``inv_2``)
     - +7.26
   * - gates of the old cone that drive nothing, removed (``eco_removed.txt``)
     - 2 (``_28344_``, ``_28345_``)
     - -14.52
   * - in all
     - 22,297 to 22,381 cells
     - 385,645.3 to 386,296.6 (+651.3, +0.17%)

The lane's LEF holds the lines of 1.4 but one antenna figure, the via ratio of ``scan_in[1]``, which fell from 0.80 to 0.60. Every mask of the lane changes, so the derivative orders a full mask set.

How the next revision is made
-----------------------------

The full block's lane keeps the spare inventory above, and its next metal-only change runs ``make r16-lane``'s stage with the 1.6 lane as the base. The derivative's lane has no spares, so its next change is a functional ECO again.
