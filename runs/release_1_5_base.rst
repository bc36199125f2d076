Release 1.5 base: spare clusters in both levels of the 125 MHz block
=====================================================================

The base was placed and routed again from the 1.3 synthesized netlists through the 1.3 flow, with the spare clusters of ``flow/lib/spares.tcl`` inserted after global placement (the specification, section Release 1.5). The final databases are those of commit 3883806, built with ``make r15-lane r15-top THREADS=8``, and later commits change no input of the base's layout. The lane's last rebuild, after the top's cluster changes, came out byte-identical to the one that was signed off (DEF, netlist, GDS and the three timing views).

How the clusters were placed
----------------------------

The first build placed clusters on a 250 um grid over the core (``lane-r15-b1``, 20 clusters, and ``top-r15-b1``, 56). The lane routed clean, but its sign-off stopped in the gate-level simulation and equivalence checks (``lane-r15-s1``): each tie net had the name of its tie cell, and the netlist reader refused the second object of one name. Tie nets are now ``spareNN_lowK``. The top's grid points over the lanes had moved to the nearest cell of the spine or into the channels between the lanes, which crowded its edges.

A grid over the cells' own extent gave the lane 21 clusters (``lane-r15-b2``) and the top 63, because global placement leaves a few cells in the channel between the lane columns, which stretch the extent to about 1,050 um of height. The grid now spans the middle 99% of the cells each way, and cells that global placement left beyond reach of that area are not counted, because legalization takes them into the spine.

The targets then found a lane cell 189.9 um from its nearest cluster (an input buffer that repair added at a pin after the clusters were placed), and after pins were counted another 188.9 um away (``u_intake.desc_count[5][4]``, which legalization moved by 10 um from its place at global placement). Clusters are now placed for 170 um at global placement, and the targets hold every final cell to 180 um.

.. list-table::
   :header-rows: 1

   * - Builds
     - Grid
     - Clusters (lane, top)
     - Spare cells
     - Farthest final cell
   * - ``lane-r15-b1``, ``top-r15-b1``
     - 250 um over the core
     - 20, 56
     - 340, 956
     - not measured
   * - ``lane-r15-b2``, ``lane-r15-b3``
     - smallest for 180 um over the cells' extent
     - 21, 63
     - 357, 1,075
     - not measured
   * - ``lane-r15-b4``, ``top-r15-b3``
     - the same over the middle 99%
     - 23, 41
     - 391, 701
     - 189.9 um (lane)
   * - ``lane-r15-b5``
     - the same, pins counted
     - 24
     - 408
     - 188.9 um
   * - ``lane-r15-b6``, ``top-r15-b9``
     - smallest for 170 um over the middle 99%, pins counted
     - 27, 48
     - 459, 1,020
     - 179.7 um, 174.2 um

The route of ``lane-r15-b2`` stayed in the router's retries on six Metal1 markers on the output pins of ``sg13g2_and2_1`` cells that abut a neighbour, which the 1.3 lane had not met, and was stopped after 12 minutes. The base lane pads that master by a site on each side (``padded_masters``), and ``lane-r15-b3`` routed clean in one round. Its sign-off ``lane-r15-s2`` passed every check but ``record``, which had no row yet.

The top's timing on fitted wires
--------------------------------

The top estimates wires with layer capacitance fitted to its own extraction, first from the routed 1.3 top and then from the first routed base top (``make r15-layer-rc``), which ``flow/jdec/r15_layer_rc.tcl`` holds. The second fit gives Metal1 0.213 fF/um against 0.156 and Metal5 0.151 against 0.167, with the sum within 1.2%. Three settings followed from it.

- Bank lead. The register tree comes later on the fitted wires. At the 1.3 target of 0.9 ns the banks led by 0.797 to 0.881 ns after the tree, and banks 1 and 3 lost another 0.11 ns to 0.709 ns at global routing, where the bank outputs kept +0.201 ns into capture and the write data into the banks +0.713 ns. The target is 1.0 ns and the window 0.75 to 1.3 ns. The final lead is 1.015 to 1.063 ns.
- Reset capture. Timed flat at the fast corner in shift mode, ``ctrl_rst_n`` reached the first stage of its synchronizer 0.014 ns short of hold behind six buffers. Eight are used, as in the 1.4 top.
- Shift hold at the AXI4-Lite inputs. Flat timing then read the address and write data inputs 0.000 to 0.010 ns from hold in shift mode. The fix stage now asks only the ports that the level names (``fix_shift_hold_ports``, here ``s_axil_*``) to arrive 0.1 ns earlier in shift mode and repairs hold with that, in place of the 1.4 top's repair of every shift path. Flat shift hold came to +0.058 ns, and the top's hold buffers to 4.21% of its cell area (3.79% before, 6.59% in the 1.4 top).

The first metal-only revision on an earlier base (``top-r15-eco1``) needed three multiplexers and two AOI21 beside the register files, where a cluster held one of each, and brought four new input nets to one cluster, which held three diodes. The top's clusters at ``u_core_regs`` and ``u_axil_regs`` now hold three multiplexers and two AOI21, a cluster sits at ``u_bridge``, and every top tie net carries five inputs and a diode, so a top cluster has five diodes. The lane keeps seven inputs and three diodes a cluster.

Spare map
---------

The sign-off and check lines are in ``runs/excerpts/release_1_5_base.txt``. The clusters are listed with their places in ``build/r15/LEVEL/spares.txt``, and ``runs/lane_r15_spares.png`` and ``runs/top_r15_spares.png`` show them in red (``make r15-pictures``). The lane has 21 clusters on a 3 by 7 grid and six more at the memories' edges and the pins. The top has 36 on a 3 by 12 grid over the spine, five at the named logic and seven for reach, two of which sit in the channel between the lane columns, 160 um and 210 um from the spine, where global placement had put cells that legalization later moved. They serve no logic.

.. code-block:: text

   jdec_lane targets: ok 27 spare clusters: sg13g2_a21oi_1 27, sg13g2_antennanp 81, sg13g2_buf_2 27, sg13g2_inv_2 54,
       sg13g2_mux2_1 27, sg13g2_nand2_2 54, sg13g2_nor2_2 54, sg13g2_o21ai_1 27, sg13g2_sdfrbpq_2 27, sg13g2_tielo 81
   jdec_lane targets: ok every cell within 179.7 um of a spare cluster (farthest u_intake.desc_count\[5\]\[4\]$_DFFE_PN0P_)
   jdec targets: ok 48 spare clusters: sg13g2_a21oi_1 50, sg13g2_antennanp 240, sg13g2_buf_2 48, sg13g2_inv_2 96,
       sg13g2_mux2_1 52, sg13g2_nand2_2 96, sg13g2_nor2_2 96, sg13g2_o21ai_1 48, sg13g2_sdfrbpq_2 50, sg13g2_tielo 244
   jdec targets: ok every cell within 174.2 um of a spare cluster (farthest hold14478)

Sign-off
--------

Both runs are non-release runs with ``--record``, which wrote the base's rows of ``runs/signoff.csv``. The top's levels check read the lane's report of ``lane-r15-s3``.

.. code-block:: text

   SIGNOFF PASS jdec_lane_r15: 30 passed; not applicable: rebuilt, levels, faults, record        (lane-r15-s3)
   SIGNOFF PASS jdec_r15: 31 passed; not applicable: rebuilt, faults, record                    (top-r15-s1)

The lane was signed off with the R0 feed set. ``lane-r15-ir-mx`` (``--only power,ir``, its own ``--out``) gives the same figures with the MX set: VDD 0.038417% (0.461 mV), VSS 0.037333% (0.448 mV).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 1.3
     - Lane base
     - Top 1.3
     - Top base
   * - setup, sign-off
     - +0.323 ns
     - +0.256 ns
     - +0.134 ns
     - +0.294 ns
   * - hold, sign-off
     - +0.059 ns
     - +0.062 ns
     - +0.113 ns
     - +0.112 ns
   * - power at 125 MHz
     - 14.03 mW
     - 14.27 mW
     - 100.04 mW with its lanes
     - 101.18 mW with its lanes
   * - cell area
     - 443,554 um2
     - 455,142 um2
     - 632,738 um2
     - 651,016 um2
   * - static drop
     - 0.0408%
     - 0.0384%
     - 0.797%
     - 0.811% (0.849% with the lane's)
   * - flat timing, setup and shift hold
     - 
     - 
     - +0.068 ns, +0.045 ns
     - +0.186 ns, +0.058 ns
   * - hold buffers
     - 0.47%
     - 0.58%
     - 3.23%
     - 4.21%

The top's write data into the banks, +0.134 ns in the 1.3 sign-off, keeps +0.427 ns in the flow's final stage, and the bank outputs into capture +0.386 ns.

Own checks
----------

``make own-checks-r15 THREADS=4`` passed on the final databases: flat timing at the three corners in both modes (functional setup +0.186 ns, shift hold +0.058 ns), the targets with the spare counts and reach above, scan shift through 8 lane chains (3,852 flops with the 27 spare flops) and 9 top chains (5,409 flops), four-state on the RTL and netlists of both levels, and the workload on the netlists (ratio 1.057). ``make power-groups`` on the two sign-off runs gives the top 44.09 mW of its own (43.93 in 1.3) and the lane 14.27 mW, 5.11 mW under its goal.

A fresh clone of commit 408f8da, built with ``make r15-lane r15-top THREADS=8`` into an empty build folder, gave the same 16 files as the signed-off build (DEF, netlist, GDS and parasitics of both levels, the lane's LEF and its three timing views).

A stricter copy of the kit's antenna deck, made by hand for a run outside the repository so that a diode joined only through a higher metal does not count, found no marker in the base top's whole GDS, lanes included (1,167 s).

Not run or not checked: the kit's density rules (no fill). The release runs with ``--release``, from a fresh clone whose base came out byte-identical to this one, and the antenna check by ``make r15-antenna`` are in ``runs/release_1_5.rst``.
