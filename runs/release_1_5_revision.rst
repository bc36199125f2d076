Release 1.5 revision: a first metal-only ECO on the base top
=============================================================

The revision adds ``SCAN_MODE`` bit 4 (``EXTRA_MASK``) and reads ``VERSION`` 0x00010002 (``eco/release_1_5.patch``). It was made as a scripted stage on the base top's routed database, to judge the method before closure: ``make r15-metal-checks THREADS=4`` (``flow/r15_metal.mk``), on the base of ``runs/release_1_5_base.rst``. The patched RTL passes the revision's runs, their combined run and the locked runs on RTL (``make r15-bench``, 19 of 19), and the 14 seeded faults of the new logic are caught (``make r15-faults``).

The revision's sign-off configuration plays eleven locked runs (``sparse_dense`` stays in ``make r15-bench``, because a bench holds twelve runs at most) and ``r15_function``, which plays the six revision parts in one simulation. ``signoff run signoff/jdec_r15_metal.toml --only lock,design,bench,coverage,mutants`` passed: the runs take 10.95 s of simulation together, coverage reaches 98.9% of lines and 97.0% of branches, with no line or branch of ``jdec_core_regs`` missed, and the mutants are caught 28 of 30 drawn (two more proved equal) and 19 of 20 in control logic. No drawn mutant fell in the new logic, and the three survivors are those of 1.3 (``tb/README.rst``).

Method
------

1. The patched RTL is synthesized as the 1.3 top is, on the base lane's views. This netlist is the revision's reference for equivalence.
2. ``flow/lib/metal_eco_plan.py`` compares it with the base netlist endpoint by endpoint, with the comparison of the 1.1 planner (``flow/lib/eco_cones.py``). Each changed endpoint is patched at one pin of the logic that feeds only it, by a function of at most four existing nets built from spare gate types alone, and each patch is proved by a solver. The new register takes the spare flop of the cluster at ``u_core_regs``, which keeps its clock, reset, scan enable and scan input. Each gate comes from the nearest cluster that holds a free one, and a diode of the cluster is moved from its tie net onto each new input net while diodes last.
3. ``flow/lib/metal_eco.tcl`` reads the base's DEF in a scratch session, connects the planned pins, and turns every other net into special wiring with its shapes, so that both routers take them as fixed. It refuses a change to any clock net (1,843 on this base, none changed). It routes the changed nets alone. Where held wiring leaves no way into a spare cell, that cell is listed and the plan runs again without it (``spare36_mux`` was passed over this way).
4. ``flow/lib/metal_eco_splice.py`` writes the routed nets into the base's DEF, and fails unless the cells, pins, special nets, vias and every unchanged net are byte-identical to the base. It was seen to fail on a copy of the scratch DEF with one spare buffer moved by a site (``the routed DEF's COMPONENTS differ from the base's``).
5. ``flow/lib/metal_eco_finish.tcl`` extracts the result and times the new paths at every corner in both modes.

Result (``top-r15-eco2``)
-------------------------

Four endpoints changed (``u_axil_regs.r_data[0]`` and ``r_data[1]`` for ``VERSION``, ``u_bridge.rdata_held[4]`` for the read of bit 4, ``u_core_regs.scan_error`` for the mask), and one register is new (``u_core_regs.extra_mask``).

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Cluster and place (um)
     - Function
   * - ``spare36_flop_core_clk``
     - sg13g2_sdfrbpq_2
     - ``u_core_regs``, 312.00, 1,130.22
     - ``extra_mask``
   * - ``spare36_mux2``
     - sg13g2_mux2_1
     - ``u_core_regs``, 319.20, 1,122.66
     - load of ``extra_mask``
   * - ``spare36_mux1``
     - sg13g2_mux2_1
     - ``u_core_regs``, 314.40, 1,122.66
     - bit 4 of the read data, at ``_26416_/A1``
   * - ``spare13_mux``
     - sg13g2_mux2_1
     - grid, 432.96, 1,209.60
     - ``err_extra`` masked into ``scan_error``
   * - ``spare37_nand0``
     - sg13g2_nand2_2
     - ``u_axil_regs``, 62.88, 1,179.36
     - ``VERSION`` bit 0
   * - ``spare38_aoi``, ``spare38_inv0``
     - sg13g2_a21oi_1, sg13g2_inv_2
     - ``u_bridge``, 160.32, 1,198.26 and 144.00, 1,194.48
     - ``VERSION`` bit 1

``VERSION`` took a NAND2 for bit 0 and an AOI21 with an inverter for bit 1, three gates against the plan's estimate of about four (finding M5). They read existing nets of the read multiplexer (``_05319_`` and ``u_axil_regs.busy_sample`` for bit 0, ``_05316_``, ``_05307_`` and ``net16007`` for bit 1), so no new select net was needed.

35 nets were routed: 12 existing signal nets that gained or lost a pin, 6 new nets and the 17 tie nets of the four clusters. The longest are ``_05489_`` (379.9 um), ``scan_chain3_267`` (the output of ``extra_mask``, 299.4 um), ``_05573_`` (215.0 um), ``u_dispatcher.err_extra`` (208.4 um) and ``eco15_net_6`` (200.1 um), and the tie nets 25 to 57 um. The list is ``build/r15/metal/jdec/metal_eco.rpt``. The router left no violation.

Antennas: 15 diodes were moved onto new input nets. Two nets at ``spare36`` got none, because the cluster's five were used (``net14430``, 140.2 um, and ``eco15_net_5``, 17.3 um), and neither did ``eco15_net_3`` (19.3 um), which joins the AOI21 and the inverter of ``spare38`` and so does not reach the cluster from afar. OpenROAD's antenna check finds no violation on the 35 nets. The kit's antenna deck, made stricter by hand for a run outside the repository so that a diode joined only through a higher metal does not count (the method of the sign-off command's closing notes), found no marker in the revision's whole GDS, lanes included (1,208 s).

New paths, extracted, with the base lane's views (worst of each):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - functional, slow
     - +1.936 ns (``u_bridge.access_address[9]`` to ``rdata_held[4]``)
     - +0.724 ns
   * - functional, fast
     - +5.503 ns
     - +0.222 ns (``extra_mask`` into the next scan flop)
   * - shift, slow and fast
     - +40.2 ns and more
     - +0.222 ns

Sign-off of the frozen layout and equivalence, with keep = base_layers, placement, clock_tree, ports, pins, pin_order and outline, and no ``except``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  frozen       7 of 7 items passed, 71 s
   SIGNOFF PARTIAL jdec_r15_metal (not signed off): 2 passed
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 35

Flat timing of the revision with the base lane (``make flat-timing-r15-metal``) passes at the three corners in both modes: functional setup +0.186 ns and hold +0.081 ns, shift hold +0.057 ns, against +0.186 ns, +0.081 ns and +0.058 ns on the base (finding M3).

``runs/top_r15_metal_marked.png`` shows the seven cells in red.

The first try and what it changed in the base
---------------------------------------------

The first run of the stage (``top-r15-eco1``) was made on an earlier base whose clusters held one multiplexer and one AOI21 each and three diodes. It passed frozen and equivalence with eight cells, but two of its three multiplexers came from clusters 120 um and 280 um from ``u_core_regs``, which made the net of ``extra_mask`` 542 um long, and each cluster that it used left one new input net without a diode. Base wiring also covered the input pins of ``spare37_aoi``, which the plan had to pass over. The base was changed before its sign-off: the register files' clusters now hold three multiplexers and two AOI21, a cluster sits at ``u_bridge``, and every top cluster holds five diodes. On the final base the revision takes seven cells, the net of ``extra_mask`` is 299 um, and two nets still go without a diode.

Full sign-off in the working build (``top-r15-metal-s1``)
---------------------------------------------------------

The stage was run again with the planner's solver check and the finish stage's new reports (commit 13b9c2b). The DEF, netlist and extractions came out byte-identical to those of ``top-r15-eco2``. ``signoff run signoff/jdec_r15_metal.toml --record -j 8`` then passed every check at the first attempt, with ``[frozen]`` keeping base_layers, placement, clock_tree, ports, pins, pin_order and outline and no ``except``. No closure fix was needed, because the new paths keep more than 1.9 ns of setup and 0.2 ns of hold and the top's worst paths are those of the base. It wrote the revision's rows of ``runs/signoff.csv`` (commit 42d6522).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 277 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  lvs          11 of 11 items passed, 946 s
   PASS  drc          3 of 3 items passed, 2549 s
   SIGNOFF PASS jdec_r15_metal: 31 passed; not applicable: rebuilt, faults, record
   setup 0.29446 ns, u_reassembly.capture_bank[0]$_DFF_PN0_/Q to u_reassembly.u_out.port[7]$_DFFE_PN0P_/D
   drop/VDD 0.81125 % (at most 1.5), 9.74 mV at rebuffer12951 (2138.95, 1198.54)
   deck: ran 862 KLayout rules
   equiv: 5374 of 5374 registers' next states proved equal to the synthesised netlist

.. list-table::
   :header-rows: 1

   * - Figure
     - Base top (``top-r15-s1``)
     - Revision (``top-r15-metal-s1``)
   * - setup, slow corner
     - +0.294 ns
     - +0.294 ns
   * - hold
     - +0.112 ns
     - +0.112 ns
   * - power at 125 MHz, typical corner, with the lanes
     - 101.18 mW (44.09 mW of its own)
     - 101.18 mW (44.09 mW of its own, ``make power-groups-r15-metal``)
   * - static drop, VDD
     - 0.811%
     - 0.811%
   * - cells at synthesis
     - 26,294
     - 26,730 (the patched RTL's own synthesis, the reference of ``equiv``)
   * - nets rerouted, cells added, removed, moved, resized
     - 
     - 35, 0, 0, 0, 0

The own checks of the revision (``make own-checks-r15-metal``) pass: flat timing with the base lane at every corner and mode (functional setup +0.186 ns, hold +0.081 ns at the fast corner, shift hold +0.057 ns), the scan shift through the nine chains, with the flop of ``extra_mask`` in chain 3, four-state after reset on the revision's RTL and routed netlist (9 control outputs known for 1,200 cycles), the throughput ratio 1.057 on the routed netlists, and ``r15_function`` on the routed netlists (BENCH PASS). The revision adds no cell, so its hold buffers are the base's (4.21% of the cell area). The targets' spare checks hold for a base only (every spare input tied), so they are not run on the revision.

The new input nets without a diode were judged by the router's checker (``check_antennas -verbose``), whose report the finish stage now reads layer by layer. The largest share of a required ratio is 1.7%:

.. code-block:: text

   antenna eco15_net_3 without diode Metal2 cumulative 1.43 limit 200.00 (0.7%) at spare38_inv0/A
   antenna eco15_net_3 without diode Metal3 cumulative 8.30 limit 13240.00 (0.1%) at spare38_inv0/A
   antenna eco15_net_5 without diode Metal2 cumulative 1.59 limit 200.00 (0.8%) at spare36_flop_core_clk/D
   antenna eco15_net_5 without diode Metal3 cumulative 10.34 limit 20162.00 (0.1%) at spare36_flop_core_clk/D
   antenna net14430 without diode Metal1 cumulative 0.97 limit 200.00 (0.5%) at _26900_/B
   antenna net14430 without diode Metal2 cumulative 2.71 limit 200.00 (1.4%) at spare36_mux2/A0
   antenna net14430 without diode Metal3 cumulative 3.35 limit 200.00 (1.7%) at spare36_mux2/A0
   antenna net14430 without diode Metal4 cumulative 75.20 limit 14172.00 (0.5%) at _26900_/B

``net14430`` climbs to Metal4 within a few um of ``spare36_mux2`` and runs there, where the required ratio counts the driver's diffusion. A diode from the next cluster with one free (``spare39`` or ``spare12``, about 200 um away) would add more wire to the net than it saves, so none was moved (finding M7). The net ``_05320_`` lost its last pin and keeps no wire.

The spare inventory that the revision leaves (``spare_inventory.txt``): 48 clusters with 95 inverters, 95 NAND2, 96 NOR2, 49 AOI21, 48 OAI21, 48 multiplexers, 48 buffers, 49 flops and 225 diodes free, and one cell, ``spare36_mux``, closed by held wiring. The register-file clusters are the emptiest:

.. code-block:: text

   cluster  x       y        inv_2 nand2_2 nor2_2 a21oi_1 o21ai_1 mux2_1 buf_2 flops                       diodes closed
   spare13  425.76  1205.82  2     2       2      1       1       0      1     flop_core_clk               2      -
   spare36  305.76  1122.66  2     2       2      2       1       0      1     flop_ctrl_clk               0      spare36_mux
   spare37  62.40   1183.14  2     1       2      2       1       3      1     flop_core_clk,flop_ctrl_clk 2      -
   spare38  143.52  1198.26  1     2       2      0       1       1       1     flop_core_clk               1      -

The planner now stops with a plain message when Z3 is missing or gives no verdict (finding M8). Run with Z3 off the path, and again with a stand-in ``z3`` that answers ``unknown``, it ended with exit 1 and:

.. code-block:: text

   metal_eco_plan: the Z3 solver (z3) is not on the path, and the patches cannot be proved without it
   metal_eco_plan: Z3 gave no verdict (unknown), so a patch is unproved

The mask list (``make r15-masks``, ``flow/lib/mask_list.py``) compares the base and revision GDS, each the whole top with its lanes, layer by layer and datatype by datatype, cell by cell from the top, and names each pair from the kit's layer table. Nine drawing layers changed, Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1 and everything below Metal1 are identical, as are the pin and text datatypes. The kit's memory cells hold 552 shapes on 235/4, which its layer table does not name; the target allows that pair only if it is identical. On a scratch copy of the revision with one Activ box added in the top cell, the script failed as it must (exit 1):

.. code-block:: text

   Activ       drawing   1/0      changed       17160558   17160559
   masks: FAIL Activ.drawing 1/0 changed, which a metal-only revision must leave identical

Not done
--------

Keeping Metal2 clear over the spare inputs in the base, so that held wiring cannot close a pin, was not tried. The density rules were not run, because the layouts hold no fill.
