Release 1.2 builds
==================

Release 1.2 was built in the working folder in three rounds, each judged at the stage reports and by sign-off checks with ``--only``, before the release rebuild in a fresh clone (``runs/release_1_2.rst``). The flow is the frozen flow's own, run on the updated kit in ``build/r12`` with the clock gates split and placed ahead of the tree (``flow/lib/gate_tree.tcl``).

Baseline
--------

The lane was first built from the 1.1 RTL (the 1.2 patch empty), to see what the rebuild alone changes. Its memory lead came out at 1.604 to 1.612 ns at global route against the 1.0 to 1.5 ns that the stage check allows, and the route stage stopped::

    stage 5_1_grt: slow registers at 2.088 ns, memory lead 1.604 to 1.612 ns
    Error: route.tcl, 67 memory lead 1.604 to 1.612 ns is outside 1.0 to 1.5 ns

The table gate, split into 14 copies of 70 to 140 registers each, makes the register tree about 0.3 ns deeper than the ECO lane's. A tree built below gates now gets two delay buffers behind the memories' branch in place of three (``flow/jdec_lane/clock.tcl``). The lead then came out at 1.350 to 1.356 ns, setup +0.688 ns and hold +0.119 ns, and the lane drew 22.94 mW (``lane-r12-b1``), the same as the ECO lane.

First build
-----------

With the gates, the lane's 33 gates became 104 copies and the top's 64 became 130. The lane met timing at once (setup +0.902 ns, hold +0.101 ns, lead 1.374 to 1.380 ns) and drew 12.87 mW (``lane-r12-p1``). Sign-off's checks other than the bench, mutants and DRC all passed on it (``lane-r12-c1``, 24 of 24 checks).

The top met setup (+0.109 ns) and hold (+0.035 ns at the fast corner) and drew 41.05 mW of its own (``top-r12-p1``). Flat timing then missed hold by 7 ps at the fast corner in both modes::

    flat: func fast setup 3.116 ns (tns 0.000), hold -0.007 ns (tns -0.007)
    flat: FAIL func fast

The path runs from ``scan_in[8]`` to ``u_axil_regs.ar_address[2]``, whose ``ctrl_clk`` gate and buffer put the register at 1.14 ns, while flat timing counts the input's zero hold budget from a mean arrival of 0.93 ns that includes the lanes' gated registers. The top alone had only 0.035 ns on hold after extraction, because its hold is repaired to 0.1 ns on estimated wires only. The fix stage now repairs hold to 0.1 ns on the extracted wires as well.

Second build
------------

Hold at the fast corner rose to +0.102 ns and flat timing passed at every corner and mode (worst +0.025 ns, shift, fast). Sign-off's electrical check then failed on two drivers that power recovery had left close to their limit::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer5843/Y 319.4 fF (at most 300), rebuffer3964/X 316.8 fF (at most 300)

The fix stage now runs ``repair_design`` on the extracted wires ahead of the hold repair.

Third build
-----------

Every check that ran passed (``top-r12-c3``: 20 checks, with setup +0.188 ns and hold +0.108 ns). Power, IR drop, LVS and the goals stopped because a concurrent run of the lane had emptied the lane's report folder that they read; they passed in ``top-r12-rec`` and ``lane-r12-rec`` (92.573 mW for the top with its lanes).

.. list-table::
   :header-rows: 1

   * - Build
     - Top setup (ns)
     - Top hold, fast (ns)
     - Flat hold (ns)
     - Top's own power (mW)
     - Result
   * - first
     - +0.109
     - +0.035
     - -0.007
     - 41.05
     - flat timing fails
   * - second
     - +0.102
     - +0.102
     - +0.025
     - not run
     - two drivers over 300 fF
   * - third
     - +0.188 (sign-off)
     - +0.108 (sign-off)
     - +0.025
     - 41.09
     - every check passes

What the release left out of the plan
-------------------------------------

- The bank capture registers stay ungated. They load the bank outputs in every cycle in 1.1, so a gate that opens only after a read is correct only because the memories hold their outputs between reads, and the 1.2 registers would no longer equal those of 1.1 one by one. They would have saved about 1 mW.
- The slot flags are gated four slots a gate, because two slots give groups of eight flops.
- The Huffman decoder's gate takes its enable from the decoder's own state flops, because an enable of the coding mode alone does not cover a decoder that is still running when the mode changes. It saves power in arithmetic scans only.
