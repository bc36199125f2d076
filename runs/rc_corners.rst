RC corners, supply feed and the netlist checks
==============================================

Runs ``lane-s6``, ``lane-s7``, ``top-s8``, ``lane-e4``, ``lane-e5`` and ``top-e4``, on the databases of commit 6a5985a. Commit a1e7018, which merges the routing stage's repeated code, rebuilt all four levels to identical DEF, netlists, parasitics and GDS (the routing and setup-fix stages ran again), and the own checks then passed on them without a rebuild (``excerpts/own_checks_rc.txt``). The corners check of the ECO lane, run alone with ``-v``, is in ``excerpts/corners_eco.txt``.

Cause
-----

Sign-off times the frozen design's slow corner at maximum RC and its fast corner at minimum RC. With the kit's nominal rules it extracts once and writes the capacitance unit of each corner's parasitics as 1.12 and 0.88 times nominal. Against that, three parts of the build were at nominal RC:

- The flow's layer RC and every extraction (setup fix, final stage, lane views, flat timing) used the nominal figures at every corner. The lane's slow and fast views, which the top's sign-off and flat timing use for the lane's pin arcs, carried nominal wires.
- The ECO's sign-off configurations gave all three corners the one updated nominal rule set, which sign-off takes as given. The ECO's slow corner therefore had lighter wires, and its fast corner heavier wires, than the frozen design's.
- Sign-off read the flow platform's copy of the cell Liberty (revision 0.1.3) for the frozen design, while synthesis, the flow and the kit update read the kit's own (revision 0.1.4).

Read on the routed top of ``top-s7``, the bank enable path gave +0.171 ns in sign-off. The flow, with its own extraction scaled to 1.12 and the kit's Liberty, gave -0.116 ns on the same layout, and with the platform's Liberty +0.045 ns. About 0.16 ns of the old disagreement is therefore the Liberty and about 0.13 ns the extraction. The router's extraction reads 2.3% more wire capacitance than OpenROAD's on the same layout (per net 0.92 to 1.38 times), whereas OpenROAD's extraction of the same DEF equals sign-off's net for net. The flow's timing is therefore slightly pessimistic on long nets.

Changes
-------

- ``flow/lib/rc_corners.tcl`` holds the scale of each corner (slow 1.12, typical 1.0, fast 0.88). The flow's layer RC takes it for each loaded corner, so placement, tree and global-route repair see each corner's wires.
- ``extract_corners`` in ``flow/lib/common.tcl`` extracts once with the nominal rules and writes ``NAME_slow``, ``_typ`` and ``_fast`` parasitics whose capacitance unit carries the scale, as sign-off's do. The setup fix, the final stage, the lane views (one session a corner) and flat timing read them, and ``make handoff`` hands them over.
- ``eco/kit_update.tcl`` writes ``rcx_patterns_max``, ``_nom`` and ``_min.rules`` for the ECO, and its sign-off configurations give each corner its own set.
- The frozen configurations name the kit's own Liberty at each corner.
- The top's supply pins became the ends of its TopMetal2 straps at the west and east edges, and ``[power]`` feeds the static drop at 56 points a net where a parent's straps meet the ring (``excerpts/ir_feed.txt``).
- Each stage's content stamp now includes the shared flow files, so a change to them rebuilds the stages that read them.

What the rebuild found
----------------------

- Flat timing of the rebuilt top failed hold in shift mode, by 0.28 ns on ``ctrl_rst_n`` into its synchronizer's first stage. Setup repair at the clock tree had removed the reset-pin hold buffers, which the frozen flow did not keep. They are now kept, and there are six instead of four on each pin, because four left the fast corner 0.011 ns short at the scale of 0.88.
- The ECO lane's first route ended with three Metal1 markers that further calls did not clear. Each lay between the A2 and Y pins of an ``sg13g2_a21oi_2``, a cell that the frozen flow keeps out from the clock tree on, but that the ECO's repair had brought back. The ECO now keeps it out too. The routing stage also gives the cells beside a standing marker two sites of room and routes their nets again.
- ``lane-e4`` failed one antenna check, on a Metal2 piece into ``u_table_ram`` (ratio 205.41 against 200). The router's own check does not count that piece. The routing stage now also checks the routed DEF with OpenROAD's checker and puts a diode beside each pin that it finds over a ratio (one on the ECO lane). The frozen lane's route, run again with the new stage, came out identical, and the frozen top passed sign-off's antenna check without it.
- ``lane-s6`` failed only ``record``, because the lane's setup moved from +1.106 to +0.801 ns with the kit's Liberty and the corner's wires. The new figures were recorded by ``lane-s7``, and the other runs were recorded in the same way. The lines of both failures are in ``excerpts/rc_corners_failures.txt``.

Correlation with sign-off
-------------------------

The same endpoints, read in the flow's final stage from the per-corner parasitics and in sign-off, on the same layouts. A positive difference means that the flow reads better.

.. list-table::
   :header-rows: 1

   * - Level
     - Check, corner
     - Endpoint
     - Flow (ns)
     - Sign-off (ns)
     - Difference (ns)
   * - lane
     - setup, slow
     - ``u_huff_decoder.bank_select[1]`` (after ``u_table_ram``)
     - +0.765
     - +0.801
     - -0.036
   * - lane
     - hold, fast
     - ``u_huff_decoder.g_bank[2].g_length[14].limit_q[3]/SCD``
     - +0.102
     - +0.099
     - +0.003
   * - top
     - setup, slow
     - ``u_reassembly.capture_data[78]`` (after ``u_bank1``)
     - +0.285
     - +0.267
     - +0.018
   * - top
     - hold, fast
     - ``u_reassembly.g_queue[0].u_queue.entry[74]/SCD``
     - +0.130
     - +0.074
     - +0.056
   * - ECO lane
     - setup, slow, worst
     - ``u_huff_decoder.bank_select`` in both
     - +1.014
     - +1.060
     - -0.046
   * - ECO lane
     - hold, fast, worst (functional)
     - 
     - +0.111
     - +0.097
     - +0.014
   * - ECO top
     - setup, slow, worst
     - different paths (sign-off: ``m_axis_tready`` into ``u_reassembly.u_out``)
     - +0.199
     - +0.284
     - -0.085
   * - ECO top
     - hold, fast, worst
     - 
     - +0.049
     - +0.096
     - -0.047

The worst hold paths differ between the two, because the flow leaves ``scan_en`` free and sign-off holds it low in the functional mode, and the worst flow figures (lane +0.099 ns, top +0.067 ns) lie within 0.01 ns of sign-off's worst. On setup the flow now reads within 0.05 ns of sign-off on the same endpoint and at most 0.09 ns worse on the worst path, against 0.23 to 0.29 ns better before. The setup fix's margin was therefore lowered from 0.35 to 0.1 ns, which covers these differences and nets on which the router's extraction reads up to 8% less than sign-off's. It repaired nothing on the frozen top and five nets on the ECO top (-0.296 to +0.199 ns in the flow).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
     - Static drop
   * - lane
     - ``lane-s5`` to ``lane-s7``
     - +1.106 to +0.801
     - +0.075 to +0.065
     - 419,233 to 419,939
     - 0.048% to 0.040%
   * - top
     - ``top-s7`` to ``top-s8``
     - +0.171 to +0.267
     - +0.112 to +0.074
     - 564,347 to 564,235
     - 0.051% (every TopMetal2 shape fed) to 0.964% (56 points a net)
   * - ECO lane
     - ``lane-e3`` to ``lane-e5``
     - +1.018 to +1.060
     - +0.027 to +0.064
     - 430,207 to 429,826
     - 0.036% to 0.036%
   * - ECO top
     - ``top-e3`` to ``top-e4``
     - +0.395 to +0.284
     - +0.063 to +0.096
     - 585,197 to 594,909
     - 0.059% (every TopMetal2 shape fed) to 0.986% (56 points a net)

Flat timing (``make flat-timing``, ``make flat-timing-eco``) now reads each corner's own parasitics of both levels. It passes at every corner in both modes: the frozen design with setup +0.268 ns and hold +0.028 ns (shift, fast), where it read +0.394 and +0.008 ns at nominal RC, and the ECO with setup +0.221 ns and hold +0.034 ns (fast), where it read +0.405 and +0.037 ns.

In the ECO sign-off the corners check names each corner's own rule set, and the extracted wire capacitance of the ECO lane is 243.9 pF at the slow corner, 217.7 pF at the typical one and 191.6 pF at the fast one (1.12 and 0.88 times typical). The frozen lane's is 220.3, 196.7 and 173.1 pF.

Not checked
-----------

The lane's own drop is fed over the whole length of its TopMetal1 straps, as the specification states, because the top's TopMetal2 straps cross them every 60 um. A sign-off of the lane fed only at those crossings was not run.
