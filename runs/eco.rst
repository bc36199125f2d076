Kit update by ECO
=================

The updated kit is generated at build time (``eco/kit_update.tcl``): ten cells are marked do-not-use in every Liberty corner, and the extraction rules and the layer RC get 10% more capacitance on Metal1 to Metal5. The ECO starts from each level's final database of the frozen design (``flow/lib/eco.tcl``), swaps every banned instance for its twin, removes fill and wires, legalizes with the macros and pins fixed and repairs on placement. The frozen flow's own routing and final stages then run on it with the updated kit, the top also through its setup fix.

Cells changed
-------------

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Replacement
     - Lane
     - Top
   * - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
     - 3,773
     - 5,003
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_dfrbpq_2``
     - 0
     - 12
   * - ``sg13g2_nor4_1``
     - ``sg13g2_nor4_2``
     - 55
     - 87
   * - ``sg13g2_and4_1``
     - ``sg13g2_and4_2``
     - 18
     - 21
   * - ``sg13g2_or4_1``
     - ``sg13g2_or4_2``
     - 15
     - 10
   * - delay cells (``dlygate4sd1_1``, ``sd2_1``, ``sd3_1``)
     - ``sg13g2_buf_1``
     - 94
     - 474

Lane (runs ``lane-e1`` to ``lane-e3``)
--------------------------------------

The lane's ECO routed clean after three rounds of the router and antenna repair (3, 2, 1 and 0 router violations, 27 antenna violations in the first round). Sign-off of the ECO (``signoff/jdec_lane_eco.toml``, with the updated kit's Liberty and extraction rules at every corner and the frozen lane as the start of ``[frozen]``) gave SIGNOFF PASS with 29 checks:

::

    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS jdec_lane_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (``lane-s5``)
     - ECO (``lane-e3``)
   * - setup slack, slow (ns)
     - +1.106
     - +1.018
   * - hold slack, worst (ns)
     - +0.075 (shift, fast)
     - +0.027 (shift, fast, ``rel_limit[9]``)
   * - cell area (um2)
     - 419,233
     - 430,207 (+2.6%)
   * - placed cells
     - 23,147
     - 23,751
   * - utilization
     - 58.1%
     - 59.0%
   * - power on the workload (mW)
     - 22.38
     - 22.79
   * - static drop
     - 0.048%
     - 0.036%
   * - memory clock lead, slow (flow)
     - 1.243 to 1.248 ns
     - 1.269 to 1.274 ns
   * - hold buffers (own check)
     - 0.40% of the cell area
     - 0.44% (253 cells)

``lane-e1`` was repeated as ``lane-e2`` because a later make call wrote the ECO lane's GDS again with a new date, and as ``lane-e3`` on the rebuild of commit ae2bcc2, whose GDS carries no dates. All three gave the same figures.

The frozen check found the logic, the pins, their order and the outline unchanged. It counted 4,514 cells resized, 1,107 added (hold and repair buffers), 503 removed and 4,336 moved, and 18,383 nets rerouted. The own checks found no banned instance and the three memories exactly where the frozen lane has them. The scan shift through all eight chains of the ECO netlist and the four-state check after reset passed.

Top
---

The top's ECO is built on the ECO lane's views. After the swap, which turns every delay cell into a buffer, and legalization, hold at the fast corner was 0.18 ns short, and the repair on placement closed it. The first build lost the four buffers that pad the reset synchronizers' first stages for hold in shift mode, because repair under the functional constraints, which cut hold there, took them out. Flat timing then showed ``ctrl_rst_n`` 0.30 ns short of hold at its synchronizer in shift mode. The top's ECO file now keeps them untouched.

Flat timing of the ECO (``make flat-timing-eco``, with the updated kit's cells and both levels' ECO parasitics) passes in both modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.405
     - +0.186
   * - func, typical
     - +2.220
     - +0.130
   * - func, fast
     - +3.075
     - +0.062
   * - shift, slow
     - +21.121
     - +0.071
   * - shift, typical
     - +24.316
     - +0.072
   * - shift, fast
     - +26.136
     - +0.037

The own checks on the ECO top found no banned instance, the four lanes and four banks exactly where the frozen top has them, hold buffers at 3.14% of the cell area (2,464 cells), and all nine chains intact, and the scan shift through them passed.

The setup fix found the bank enable path 0.86 ns short with the updated extraction, and resized its drivers and rerouted 32 nets. Sign-off of the ECO top (run ``top-e2``, ``signoff/jdec_eco.toml`` on the ECO lane's views and the report of ``lane-e2``) gave SIGNOFF PASS with 31 checks, and ``top-e3`` on the undated GDS of commit ae2bcc2 gave the same figures and verdict. A first run, ``top-e1``, had stopped at LVS because the ECO lane's report was for an earlier copy of its GDS. The lines of ``top-e3`` are in ``excerpts/top_eco_signoff_e3.txt``:

::

    PASS  frozen       4 of 4 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS jdec_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (``top-s7``)
     - ECO (``top-e3``)
   * - setup slack, slow (ns)
     - +0.171
     - +0.395
   * - hold slack, worst (ns)
     - +0.112 (fast)
     - +0.063 (fast)
   * - cell area of the top's own cells (um2)
     - 564,347
     - 585,197 (+3.7%)
   * - placed cells
     - 32,727
     - 34,581
   * - power on the workload (mW)
     - 142.9
     - 145.3
   * - static drop
     - 0.051%
     - 0.059%
   * - clock skew, port skew (ns)
     - 0.235, 0.125
     - 0.272, 0.138
   * - hold buffers (own check)
     - 2.00% of the cell area
     - 3.14% (2,464 cells)

The frozen check found the logic, pins, their order and the outline unchanged, with 6,566 cells resized, 2,912 added, 1,066 removed, 6,722 moved and 27,899 nets rerouted. Setup is better than in the frozen top because the ECO's fix repaired every path the updated extraction put under its margin.
