Sign-off of the frozen design
=============================

Configuration of the top (run ``top-s3``)
-----------------------------------------

Run ``top-b2`` left six checks open, none of them about the layout. The configuration of the top now states that ``ctrl_clk`` and ``core_clk`` come from one source with aligned edges (``related_clocks``), lists the constant bit 0 of ``s_axil_bresp`` and ``s_axil_rresp`` and the unread address bits 1:0 under ``[[allow]]``, gives the scan ports a functional budget of 0 to 3.9 ns, and holds the lanes' scan inputs at 0 in the functional comparison, since only the lanes' scan muxes read them and ``scan_en`` deselects those. A trial of the logic checks alone then passed ``structure``, ``crossings``, ``sdc``, ``equiv`` and ``rtl``:

::

    PASS  crossings    3 of 3 items passed
            note: declared related, and left to timing where the SDC times them together: core_clk, ctrl_clk
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, test_mode = 0, u_lane*/scan_in* = 0

``u_reassembly.head_ready``, undecided in ``top-b2``, was decided once the lanes' scan inputs no longer differed. The whole run ``top-s3`` gave SIGNOFF PASS with 30 checks and recorded the top's figures (setup +0.366 ns, hold +0.101 ns, 562,250 um2 of cells, 142 mW). Its lines are in ``excerpts/top_signoff_s3.txt``.

Databases that the scripts did not rebuild
------------------------------------------

A make call after ``top-s3`` rebuilt both levels from placement on, because the placement stamp of the lane no longer matched the floorplan database it recorded. The lane signed off in ``lane-s2``, and the top built on it, had been placed before the last floorplan run and were not what the committed scripts give. The rebuild differs from them in detail (the lane has 124 hold cells instead of 120, the top 994 instead of 977, and the top's flow setup slack is +0.208 ns instead of +0.401 ns).

The rebuild repeats exactly. A second build from an empty folder, and a third after the ECO's changes to the shared stage scripts, gave DEFs, Liberty views and SPEF files equal to it line for line, with the thread count at 2 and at 8. ``lane-s2`` and ``top-s3`` are therefore superseded by runs on the rebuilt databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane-s2``
     - ``lane-s3`` and ``lane-s4``
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
   * - setup, hold (ns)
     - +1.17, +0.065
     - +1.106, +0.075
   * - cell area (um2)
     - 418,466 (recorded by ``lane-s1``)
     - 419,233
   * - power (mW)
     - 22.3
     - 22.4

``lane-s4`` repeated ``lane-s3`` on the same database, because a later make call wrote the lane's GDS again with a new date, and the top's level check compares the lane's report with the GDS file itself. Its figures equal those of ``lane-s3``.

Setup fix on the routed top (runs ``top-s4`` to ``top-s6``)
-----------------------------------------------------------

On the rebuilt top, ``top-s4`` failed one endpoint by 25 ps, which the flow's own extraction had shown 0.208 ns to the good:

::

    fail setup/func/slow_1p08V_125C: -0.025222 ns (at least 0), u_reassembly.g_queue[1].u_queue.count[1]$_DFF_PN0_/Q
         to u_reassembly.u_bank3.u_macro/A_MEN; 1 of 11080 endpoints miss, by 0.02522 ns in all

The path runs from a queue's count through the bank arbiter into the enable of bank 3. Two weak drivers carry most of it (``rebuffer7206``, a ``buf_1`` on 158 fF with a 1.0 ns edge, and ``_22936_``, a ``nand2b_1`` on 86 fF). Read with sign-off's parasitics in the flow's own session, the path gave -0.191 ns, so the gap lies in the extraction and not in the timer. Setting the vias to the technology LEF's resistance and taking the rules' first model did not close it (0.209 ns against 0.208 ns).

The top now has a fix stage between routing and the final stage (``flow/lib/fix.tcl``). It extracts the routed top, repairs setup to a margin of 0.35 ns on the extracted wires, legalizes, and routes again only the nets of cells that changed or moved. On the frozen top it resized two cells and rerouted four nets, and the flow's slack went from +0.209 to +0.395 ns. A trial of sign-off's timing checks then read setup +0.171 ns and hold +0.112 ns. ``top-s5`` passed every check up to LVS, where it stopped because the lane's GDS had been written again after ``lane-s3`` (see above). ``top-s6`` is the whole run on that database.

``top-s6`` gave SIGNOFF PASS with 30 checks and recorded the top's figures: setup +0.171 ns at the slow corner (the bank enable path), hold +0.112 ns at the fast corner, 564,347 um2 in 32,727 placed cells, 143 mW on the workload, a static drop of 0.051%, clock skew 0.235 ns and port skew 0.125 ns, with DRC and LVS clean. Its lines were in the excerpt of that run, which ``top-s7`` replaces (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-s3`` (older layout)
     - ``top-s6``
   * - setup, hold (ns)
     - +0.366, +0.101
     - +0.171, +0.112
   * - cell area (um2), placed cells
     - 562,250, 32,048
     - 564,347, 32,727
   * - cells of the top's own logic after synthesis
     - 22,346
     - 22,737
   * - power (mW), static drop
     - 142.0, 0.050%
     - 142.9, 0.051%

Merged stage scripts and undated GDS (runs ``lane-s5`` and ``top-s7``)
----------------------------------------------------------------------

The stage scripts then took their repeated opening and placement repair from shared procs, and the GDS merge now writes its layout without dates, so that an unchanged layout gives the same file. A rebuild of both levels with commit ae2bcc2 gave DEF, SPEF, Liberty and LEF files equal line for line to those of ``lane-s4`` and ``top-s6``. Since the GDS files changed (their dates are gone), both levels were signed off again. ``lane-s5`` and ``top-s7`` gave SIGNOFF PASS with the figures of ``lane-s4`` and ``top-s6``. The lines are in ``excerpts/lane_signoff_s5.txt`` and ``excerpts/top_signoff_s7.txt``.

Flat timing across the levels
-----------------------------

``make flat-timing`` (on the databases of commit ae2bcc2, whose figures equal those of ae60ef0) links each level's routed netlist with the lane kept as a module of the top, reads the top's extracted parasitics and each lane's with the lane instance as its path, and times every mode at every corner, one session each. The reference of the port budgets then includes the lanes' registers, whose mean clock arrival at the slow corner is 2.09 ns against 2.53 ns for the top's own registers, so the hold margin of an input port reads about 0.44 ns smaller than in the top's own sign-off.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - +0.394
     - +0.187
   * - func, typical
     - +2.662
     - +0.062
   * - func, fast
     - +3.306
     - +0.014
   * - shift, slow
     - +21.442
     - +0.008
   * - shift, typical
     - +24.513
     - +0.031
   * - shift, fast
     - +26.297
     - +0.014

The setup figure at the slow corner is the bank enable path that the setup fix repaired (``u_reassembly.g_queue[1].u_queue.count[1]`` to ``u_bank3``), read with the flow's extraction. The hold figures are near zero because flat timing counts the top's ports against the earlier mean arrival of all registers. The 0.008 ns in shift mode is ``ctrl_rst_n`` into its synchronizer's first stage. No path fails, but the margins are thin, and a change at either level should be followed by this check. Before the setup fix the same check read +0.208 ns of setup and the same hold figures.

Own target checks on the final databases
----------------------------------------

``make targets-final`` (on the databases of commit ae2bcc2) runs the floorplan and scan target script on both final databases, with a hold-buffer count added (instances named by hold repair, and delay cells). ``make scan-check-final`` shifts through every chain of both routed netlists. The lines of these checks, and of their ECO counterparts, are in ``excerpts/own_checks_final.txt``.

.. list-table::
   :header-rows: 1

   * - Target
     - Lane
     - Top
   * - hold buffers, share of the cell area (under 10%)
     - 0.40% (124 cells, 1,667 of 418,395 um2)
     - 2.00% (994 cells, 11,200 of 559,253 um2)
   * - utilization after tree, repair and routing
     - 58.1%
     - 86.2% of the core, lanes and banks included
   * - aspect, channels between lanes
     -
     - 1.332, 25.00 um in both rows
   * - scan chains
     - 8 chains of 478 or 479 flops, shift passes
     - chains 0 to 7 of 2,528 or 2,533 flops through the lanes, chain 8 of 146 ``ctrl_clk`` flops, shift passes

The chain walks first stopped inside repair's buffer trees, which are up to six cells deep on the routed lane. Both walkers now follow buffers, delay cells and inverters up to 24 cells deep.

The whole chain
---------------

``make signoff`` in a fresh clone of commit 3695e46, with an empty build folder and 8 threads, rebuilt both levels and both ECOs from the RTL, gave SIGNOFF PASS for ``jdec_lane``, ``jdec``, ``jdec_lane_eco`` and ``jdec_eco`` (28, 30, 29 and 31 checks, with ``record`` compared against ``runs/signoff.csv``), and passed flat timing, the final target checks, the scan shift and the four-state checks, in 102 minutes. The lock check had nothing to compare there. The lines are in ``excerpts/make_signoff_clone.txt``.
