Top clock trees, routing and first sign-off
===========================================

The top, synthesized and placed against the views of the routed lane, was taken through the clock trees, global and detailed routing, fill, the final database, the GDS merge with the lane's GDS and two full sign-off runs (``top-b1`` and ``top-b2``), with 8 threads. From the placed top to the GDS the flow takes about five minutes. A sign-off run takes about half an hour, nearly all of it in DRC.

The core_clk tree builder reads the lanes' clock insertion delay from their views and feeds the four lane pins early, and it delays the register tree to match. Until the tree is built, the lane pins carry the 1.73 ns lead as an ideal latency, so placement already sees the lanes' port registers where the tree will put them. On the extracted layout the lane pins lead the top's registers by 1.47 ns at the slow corner and 0.63 ns at the fast one, against the views' 1.73 and 0.72 ns. The lanes' port registers are thus clocked about 0.25 ns after the top's boundary registers at the slow corner, which the 2.5 ns budget on each side of the boundary covers. The banks sit on the register tree with no lead (2.29 ns against the registers' 2.28 ns at the slow corner). Their read paths are then the closest setup paths at sign-off, at +0.37 ns, and hold at their inputs is padded by the repair. A lead of a few tenths of a nanosecond would widen the read paths, if a later change needs it.

ctrl_clk is built as a tree of its own and first reached its registers 0.30 ns before core_clk at the slow corner. The clock hook measures both mean register latencies and puts ``sg13g2_buf_4`` stages at the ctrl_clk port until the gap is under 0.07 ns, which took two stages::

    clock: slow core_clk registers at 2.341 ns, ctrl_clk registers at 2.043 ns
    clock: 2 delay stages on ctrl_clk, now at 2.286 ns against 2.341 ns
    clock: 804 diodes at lane pins and the gates they drive

The lanes' abstract has no antenna figures, so the same hook puts an ``sg13g2_antennanp`` beside every lane input and beside every gate that a lane drives, 804 in all, before global routing.

Global routing had no overflow (771 gcell edges above the adjusted capacity, all with free tracks). The first detailed route ended with 404 markers, 362 of them Metal1 spacing at the left edge of ``sg13g2_a22oi_1``, whose A1 pin and rail tab lie within 0.18 um of the cell's edge. With one free site on each side of that cell the count fell to 40, mostly the same fault at ``sg13g2_nand2b_1`` and at tie cells beside the banks. Padding those too left one marker at a pin of an ``sg13g2_nor2_2`` beside a rail in the upper link channel, and padding that cell gave a clean route at the first pass.

.. list-table::
   :header-rows: 1

   * - Padded cells
     - Router markers
     - Of which at the padded cells
   * - none
     - 404
     - 362
   * - ``a22oi_1``
     - 40
     - 0
   * - ``a22oi_1``, ``nand2b_1``, tie cells
     - 1
     - 0
   * - and ``nor2_2``
     - 0
     - 0

The extracted layout then missed hold in shift mode by 0.11 ns at the slow corner, from ctrl_rst_n to the first stage of its synchronizer. The reset pins' functional hold cut (``set_false_path -hold``) stays in force when the route stage reads the shift constraints for its second hold repair, so that path was never repaired. Each synchronizer's first stage now gets four ``sg13g2_buf_1`` in the clock hook. The same reading order leaves the shift constraints' 20 ns input delay on the reset pins in the functional session, so the ``stage 5_1_grt`` setup figures (about -15 ns, on the reset bound) are not meaningful. The stages before and after read their constraints afresh.

The first full sign-off (``top-b1``) failed electrical on one pin. ``u_bank1`` A_DIN[0] saw a 0.854 ns edge against its 0.595 ns limit, because hold repair at global route had resized the ``sg13g2_buf_4`` that drives it over 360 um into an ``sg13g2_dlygate4sd3_1``. Buffers that drive bank pins are now kept at their size (``set_dont_touch``), and hold is padded ahead of them. Barring the delay cells altogether was tried as well, but hold repair then took about 3,900 buffers and the reset hold in shift mode failed again. A second slew repair after hold repair at global route did not help either, because the estimate there saw only a tenth of the extracted load.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Area (um2)
   * - placement, ideal clocks
     - +0.82
     - not run
     - not run
     - 6,420,565
   * - clock tree, before repair
     - +0.23
     - -0.14
     - -0.08
     -
   * - clock tree
     - +0.70
     - +0.21
     - +0.10
     - 6,445,003
   * - global route, before repair
     - +0.73
     - -0.21
     - -0.12
     -
   * - final, extracted
     - +0.40
     - +0.15
     - +0.053
     - 6,457,604
   * - final, extracted, shift
     - +21.26
     - +0.15
     - +0.053
     -
   * - sign-off ``top-b2``, functional
     - +0.366
     - +0.311
     - +0.101
     -

Area is that of the design with the eight macros (86% of the core). Total negative slack is zero at every stage. The final top has 32,056 instances besides fill: four lanes, four banks, 900 clock buffers, 954 antenna diodes (804 at the lane pins), 883 hold cells (472 of them delay cells) and 5,111 buffers from setup repair. Sign-off counts 32,048 placed cells of 562,250 um2, and there are 3,021,677 um of signal wire and 251,605 vias, 100,192 um of it on TopMetal1.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - ``top-b1``
     - ``top-b2``
   * - electrical
     - fail, A_DIN[0] slew 0.854 ns
     - every limit met, but the slew row on the pending list had nothing under it
   * - slack, clocks, routing, antenna, grid, ir
     - pass
     - pass
   * - drc, lvs
     - pass
     - pass
   * - structure
     - fail, 2 constant outputs, 4 unread inputs
     - same
   * - crossings
     - fail, 5,127 crossings unlisted
     - same
   * - sdc
     - fail, scan ports without budget entries
     - same
   * - equiv, rtl
     - fail, 32 stitched lane scan inputs; rtl also u_reassembly.head_ready
     - same
   * - record
     - no row for the top
     - same
   * - verdict
     - FAIL
     - FAIL on that row alone, which is now removed (not run again)

In ``top-b2`` the clock checks passed with a skew of 0.155 ns, a port skew of 0.088 ns, a latency of 2.409 ns and a clock slew of 88 ps. Sign-off's own extraction puts ctrl_clk's registers 0.115 ns before core_clk's at the slow corner, against 0.003 ns in the flow. Static drop was 0.05%, power 142 mW (106 mW of it in the lanes and banks), and DRC and LVS were clean with the lanes and banks as black boxes. Apart from the slew in ``top-b1``, none of the failing checks concern the layout, and they stand on the pending list.

Not checked here: the lanes and banks inside DRC and LVS, density rules, and the stricter antenna deck on the merged GDS. Timing is that of the lanes' Liberty views, not flat, so paths inside the lanes and the boundary skew of 0.25 ns are judged only by the lanes' own budgets.
