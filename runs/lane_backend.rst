Lane clock tree, routing and first sign-off
===========================================

Runs ``lane-b1`` to ``lane-b3`` took the placed lane of ``lane-p2`` through the clock tree, global and detailed routing, fill, the final database, the GDS merge and the full sign-off, with 8 threads. From the placed lane to the GDS the flow takes under half a minute. Timing in the flow is at the slow and fast corners on estimated wires until the final stage, which reads its own extraction.

The memory clock lead is built as the specification asks. The memories' clock pins are taken off the clock net while the register tree is built, and then hang on one ``sg13g2_buf_16`` off the root. The tree alone reached the registers only 0.85 ns after that buffer's loads at the slow corner, so three ``sg13g2_buf_4`` between the root and the register tree make up the rest. The lead holds from the tree to the extracted layout::

    [INFO CTS-0901]  Latency 1151.1 - 1201.4 ps, skew 50.3 ps, largest slew at a register 109.1 ps, wire 71237 um
    stage 3_cts: slow registers at 1.734 ns, memory lead 1.238 to 1.269 ns
    stage 5_1_grt: slow registers at 1.670 ns, memory lead 1.288 to 1.296 ns
    stage 6_final: slow registers at 1.649 ns, memory lead 1.284 to 1.289 ns
    stage 6_final: fast registers at 0.698 ns, memory lead 0.536 to 0.540 ns

The first detailed routes ended with two or three Metal1 spacing markers, each between the A2 and Y pins of an ``sg13g2_a21oi_2``. Further calls of the router cleared some of them but never all, and a free site beside every such cell raised the count to four. The twelve instances now take ``sg13g2_a21oi_1`` at the clock tree stage and the cell is barred from repair. The route is then clean at its first pass, and a call of the router fell from about two minutes to four seconds. The antenna violations that detailed routing leaves (27 nets) are cured in the same loop, and every input port has a diode beside its pin for the wires of the top.

A first sign-off of timing and layout passed, but hold in shift mode at the fast corner had 15 ps. Those paths run from the input ports, whose tester budget is 0.0 ns there against 0.3 ns in functional mode, and the flow had repaired hold under the functional constraints alone. Hold is now also repaired under the shift constraints at global route. The full run ``lane-b1`` then failed ``structure`` on eight stray nets named ``scan_out[0]`` to ``[7]``. Stitching had moved each scan output port onto its chain, and the old net kept the port's name behind the RTL's tie-low cone (a tie cell, 15 repair buffers and eight buffers), which sign-off took for a second driver. The clock tree stage now removes such nets with their dead drivers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Memory lead slow (ns)
     - Area (um2)
   * - placement, ideal clocks
     - +1.07
     - not run
     - not run
     - 1.2 (ideal)
     - 724,004
   * - clock tree, before repair
     - +0.79
     - +0.36
     - +0.09
     - 1.24 to 1.27
     -
   * - clock tree
     - +1.02
     - +0.36
     - +0.10
     - 1.24 to 1.27
     - 733,647
   * - global route
     - +1.07
     - +0.39
     - +0.12
     - 1.29 to 1.30
     - 737,318
   * - final, extracted
     - +1.11
     - +0.39
     - +0.12
     - 1.28 to 1.29
     - 737,318
   * - sign-off ``lane-b3``, functional
     - +1.17
     - +0.41
     - +0.13
     -
     -
   * - sign-off ``lane-b3``, shift
     - +25.24
     - +0.29
     - +0.065
     -
     -

Total negative slack is zero at every stage. The final lane has 23,069 instances besides fill (three memories, 154 port diodes, 578 clock tree buffers and 25 hold buffers among them), 58.1% utilization of the core, 1,437,930 um of signal wire and no router violation. Global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - Sign-off check
     - ``lane-b1``
     - ``lane-b2``
     - ``lane-b3``
   * - structure
     - fail, 8 stray scan output nets
     - pass
     - pass
   * - hold, shift, fast corner
     - +0.085 ns
     - +0.065 ns
     - +0.065 ns
   * - coverage (lines, branches)
     - 71.2%, 60.0%
     - 71.2%, 60.0%
     - 97.6%, 94.9%
   * - mutants (all, control)
     - 17 of 30, 9 of 20
     - 17 of 30, 9 of 20
     - 24 of 30, passed
   * - rtl
     - 17 registers differ
     - 17 registers differ
     - 17 registers differ
   * - verdict
     - FAIL
     - FAIL
     - OPEN

Coverage and mutants rose in ``lane-b3`` because the lane is now tested with every run of the top's bench. In ``lane-b3`` every layout, timing and deck check passed, as did the bench, coverage and gate simulation: clock skew 74 ps, clock slew 67 ps, power 22.3 mW, static drop 0.03%, no DRC marker and a clean LVS. Three items stand on the pending list. Six mutants still survive, 17 registers (``u_intake.desc_skip`` and ``u_coef_writer.skip_held``) differ from the RTL already in the synthesized netlist, which the final netlist is proved equal to, and the record of sign-off figures has no row for the lane yet.

Not checked here: the memories are black boxes in DRC and LVS, density rules were not run, and the drop is static with ideal supplies on the TopMetal1 pins. The hand-off views of the routed lane were written from extracted parasitics by a changed copy of the views script, and the lane's inputs were not checked with the stricter antenna deck that the top will need.

A later whole run, ``lane-s2``, on the same layout with the sharper tests of the testbench and the lane's skip flags listed as registers that synthesis reshapes, gave SIGNOFF PASS: 29 checks passed, none open, the mutation check at 29 of 30 (control 19 of 20) and the record within its 2% of ``lane-s1``. The check lines are in ``excerpts/lane_signoff_s2.txt``.
