Integration notes
=================

Budgerigar-JDEC is handed over as the top ``jdec`` with four placements of the hardened lane ``jdec_lane``, in two versions: the frozen design and the ECO that takes the late kit update. Both are rebuilt from the repository by ``make handoff``, which writes the views below into ``build/handoff/frozen`` and ``build/handoff/eco``. The ECO is the version for tape-out, because the updated kit bans cells that the frozen design uses.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - File
   * - lane
     - abstract (outline, pins on the south edge, obstructions)
     - ``jdec_lane.lef``
   * - lane
     - timing views, each written in a session with only its corner loaded
     - ``jdec_lane_slow.lib``, ``jdec_lane_typ.lib``, ``jdec_lane_fast.lib``
   * - lane, top
     - layout, with the kit's cells and memories merged in (the top also holds the lane's layout)
     - ``6_final.gds``
   * - lane, top
     - routed netlist, without fill
     - ``6_final.v``
   * - lane, top
     - extracted parasitics of the routed layout at each corner (maximum, nominal and minimum RC)
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
   * - lane, top
     - constraints for the functional and the scan shift mode
     - ``*.func.sdc``, ``*.shift.sdc``

The lane's timing views carry no port driver, so the driving cell of the parent is not counted twice. Each view and each set of parasitics is at its corner's own RC: the slow corner has 1.12 times the nominal wire capacitance and the fast corner 0.88 times. The ECO's views and parasitics are those of the updated kit, with 10% more nominal wire capacitance on Metal1 to Metal5.

Placing the design
------------------

The top's die is 3,211.44 x 2,411.64 um, and the lane's outline 1,570.2 x 842.94 um. Its supply pins are the ends of its TopMetal2 straps at the west and east edges, every 60 um from y = 42.68 um for VSS and from y = 72.68 um for VDD. The parent's TopMetal2 straps continue them, except between y = 865.62 and 1,546.02 um, where the signal pins are. With the supply at those strap ends, the static drop to the cells is 1.5% at most, which leaves the parent 1.5% of the 3% budget. The stream, register, interrupt, clock, reset and scan pins are on the west edge at the spine's height, and the coefficient pins on the east edge. Signals are routed on Metal1 to TopMetal1.

The lane is only placed inside this top. Its supply pins are its TopMetal1 straps, which stay its feed. The top's TopMetal2 straps of each net cross them every 60 um and join them there. Every signal pin is on Metal4 on the south edge. The lane's inputs have no antenna figures in its abstract, so the top puts a diode beside each lane input and beside each gate that a lane output drives.

Clocks and timing
-----------------

``core_clk`` (8.695 ns) and ``ctrl_clk`` (17.39 ns) must come from one source with rising edges aligned, since the paths between them are timed at one core period. The top's trees are balanced to each other at the crossing registers, and the lanes are clocked early by the latency that their timing views give. The port budgets are those of the interface, counted from the mean clock arrival at the top's registers.

The design is signed off at the slow, typical and fast corners with 5% on-chip variation, in the functional and the scan shift mode. Timing across the levels was also checked flat, with every lane read from its own netlist and parasitics. The hold margins seen there are small (0.028 ns for the frozen design and 0.034 ns for the ECO, both at the fast corner, by ``make flat-timing`` and ``make flat-timing-eco`` on the databases of commit 6a5985a), so a changed parent clock must be checked flat again.

Scan
----

Scan shift runs at 20 MHz on both clock pins with ``scan_en`` high. Chains 0 to 7 run from ``scan_in[i]`` through the top's own ``core_clk`` flops and then chain i of lanes 0, 1, 2 and 3, and chain 8 holds the ``ctrl_clk`` flops. ``test_mode`` bypasses the reset synchronizers. Both inputs must be held low in functional operation.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
   * - 0 to 6
     - 2,528 (616 of the top's and 478 in each lane)
   * - 7
     - 2,533 (617 of the top's and 479 in each lane)
   * - 8
     - 146
