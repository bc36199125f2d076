Release 1.5 revision: ECO note
==============================

The revision ``jdec_r15_metal`` is the base top ``jdec_r15`` with ``SCAN_MODE`` bit 4 (``EXTRA_MASK``) and ``VERSION`` 0x00010002 (the interface, section Extra mask), made in the metal masks alone on the base lane, which it places unchanged. The figures are those of the release build of commit 9776e77 (run ``top-r15-metal-r1``). No cell was added, removed, moved or resized, the clock tree, ports, pins, pin order and outline are the base's, and 35 nets were routed again.

Spare cells used
----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Place (um)
     - Function
   * - ``spare36_flop_core_clk``
     - sg13g2_sdfrbpq_2
     - 312.00, 1,130.22 (cluster at ``u_core_regs``)
     - the register ``extra_mask``
   * - ``spare36_mux2``
     - sg13g2_mux2_1
     - 319.20, 1,122.66
     - its load
   * - ``spare36_mux1``
     - sg13g2_mux2_1
     - 314.40, 1,122.66
     - bit 4 of the read data
   * - ``spare13_mux``
     - sg13g2_mux2_1
     - 432.96, 1,209.60 (grid cluster)
     - ``err_extra`` masked in the set term of ``STATUS.ERROR``
   * - ``spare37_nand0``
     - sg13g2_nand2_2
     - 62.88, 1,179.36 (cluster at ``u_axil_regs``)
     - ``VERSION`` bit 0
   * - ``spare38_aoi``
     - sg13g2_a21oi_1
     - 160.32, 1,198.26 (cluster at ``u_bridge``)
     - ``VERSION`` bit 1
   * - ``spare38_inv0``
     - sg13g2_inv_2
     - 144.00, 1,194.48
     - ``VERSION`` bit 1

Nets rerouted
-------------

35 nets: 12 existing signal nets that gained or lost a pin, 6 new nets and the 17 tie nets of the four clusters. The longest are ``_05489_`` (379.9 um), ``scan_chain3_267`` (the output of ``extra_mask``, 299.4 um), ``_05573_`` (215.0 um), ``u_dispatcher.err_extra`` (208.4 um) and ``eco15_net_6`` (200.1 um), and the tie nets are 25 to 57 um long. ``metal_eco.rpt`` lists every net with its length and pins, the cells with their places, and the setup and hold of each new path. 15 spare diodes were moved onto new input nets. ``net14430``, ``eco15_net_5`` and ``eco15_net_3`` have none, and keep at most 1.7% of the required antenna ratio of the router's checker on any layer.

Masks
-----

The base and revision GDS, each the whole top with its lanes, differ on nine drawing layers, which are the masks that the revision orders (``mask_list.txt``, with every layer and datatype):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Shapes, base
     - Shapes, revision
   * - Metal1
     - 8/0
     - 24,607,298
     - 24,607,316
   * - Via1
     - 19/0
     - 8,763,012
     - 8,763,046
   * - Metal2
     - 10/0
     - 13,314,316
     - 13,314,490
   * - Via2
     - 29/0
     - 4,745,940
     - 4,746,034
   * - Metal3
     - 30/0
     - 5,530,997
     - 5,531,195
   * - Via3
     - 49/0
     - 2,395,516
     - 2,395,566
   * - Metal4
     - 50/0
     - 704,415
     - 704,484
   * - Via4
     - 66/0
     - 1,051,406
     - 1,051,414
   * - Metal5
     - 67/0
     - 256,986
     - 256,996

Every other mask of the base is used again: the layers below Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2, and the pin and text datatypes of the metals.

Spares left
-----------

The revision leaves 95 inverters, 95 NAND2, 96 NOR2, 49 AOI21, 48 OAI21, 48 multiplexers, 48 buffers, 49 flops and 225 diodes free in the base's 48 clusters (``spare_inventory.txt``, cluster by cluster). ``spare36_mux`` is closed by held wiring over its pins. The clusters at the register files are the emptiest: ``spare36`` (at ``u_core_regs``) has no multiplexer and no diode left, and its remaining flop is on ``ctrl_clk``.

The stage
---------

``make r15-metal`` takes the patched RTL into the base top's routed database. Synthesis of the patched sources gives the reference. The planner (``flow/lib/metal_eco_plan.py``) compares every endpoint of that netlist with the base's, maps each changed cone onto free spare gates of the nearest cluster, moves the cluster's spare diodes onto the new input nets that come from farthest, and proves each patch with the Z3 solver. ``flow/lib/metal_eco.tcl`` routes only the changed nets, with every other net held as special wiring in a scratch session, and ``flow/lib/metal_eco_splice.py`` puts those nets into the base's DEF. A spare cell whose pins the held wiring closes is written to ``metal_eco_blocked.txt``, and the planner passes over it in the next of at most four rounds. The finish stage (``flow/lib/metal_eco_finish.tcl``) writes the database, netlist and extraction and the first two of the revision's reports, and ``make r15-masks`` the third:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``metal_eco.rpt``
     - the nets rerouted with their lengths, the spare cells used with their masters and places, the setup and hold of every new path at both corners and in both modes, the antenna violations on the changed nets, and the checker's ratios, layer by layer, of each changed net without a diode
   * - ``spare_inventory.txt``
     - for each cluster, the free gates by master, the free flops by clock, the free diodes and the cells that held wiring closed
   * - ``mask_list.txt`` (``make r15-masks``)
     - each GDS layer and datatype of the whole top with its lanes, changed or identical, with its shape counts in base and revision, and the masks to order

A later revision is made by the same stage on this revision's database: a new patch against the revision's sources, the revision's ``6_final.def`` and netlist as the start in place of the base's, the base's ``spares.txt`` for the clusters, and the closed cells of ``spare_inventory.txt`` in the avoid file. The planner counts a gate as free only when all its inputs are on tie nets and its outputs drive nothing, so the cells that this revision used are passed over without a list. The frozen check of that revision must then start from the base's database, so that it still proves that no base layer changed.
