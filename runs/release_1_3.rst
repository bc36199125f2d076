Release 1.3 rebuild
===================

Commit b088e77 was built in a fresh clone with an empty build folder, beside the locked limits, and with pinned threads:

.. code-block:: sh

   make handoff THREADS=8
   make -j2 signoff THREADS=8 -o signoff-lane -o signoff-top -o signoff-lane-eco -o signoff-top-eco \
       -o signoff-top-r11 -o signoff-lane-r12 -o signoff-top-r12 -o power-groups-r12 \
       -o own-checks -o own-checks-eco -o own-checks-r11 -o own-checks-r12

``make handoff`` built releases 1.0 to 1.3 to GDS and wrote and read back the hand-off views of the five versions. The ``-o`` options leave out the sign-off runs and own checks of releases 1.0, 1.1 and 1.2, because every one of their files came out byte-identical to the fresh-clone build of 6190d5e, whose runs signed them off (``lane-r3`` to ``top-r12-r1``). What ran is the release sign-off of both 1.3 levels, the power breakdown at 125 MHz and the 1.3 own checks.

Sign-off
--------

Runs ``lane-r13-r1`` and ``top-r13-r1``, ``signoff run --release``, ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS jdec_lane_r13: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jdec_r13: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - jdec_lane_r13
     - jdec_r13
   * - setup slack, slow corner (8.0 ns)
     - +0.323 ns
     - +0.134 ns
   * - hold slack
     - +0.059 ns
     - +0.113 ns
   * - scan shift setup, slow corner
     - +25.284 ns
     - +20.018 ns
   * - power on the workload, typical corner
     - 14.029 mW (goal 19.38)
     - 100.04 mW with its lanes (goal 124.1), 43.93 of its own
   * - static drop
     - 0.041%
     - 0.797%
   * - cell area
     - 443,554 um2
     - 632,740 um2
   * - coverage, lines and branches
     - 97.7%, 94.6%
     - 98.8%, 96.8%
   * - mutants caught, drawn and control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - throughput ratio on the workload
     - 
     - 1.057

The release runs leave out the kit's extra DRC rules above 10,000 cells. They passed on the same GDS in the non-release runs ``lane-r13-rec`` (the lane) and ``top-r13-rec`` (the top, 2,402 s, the lanes as black boxes), which also wrote the 1.3 rows of ``runs/signoff.csv``.

The lane's static drop in ``lane-r13-r1`` was run with the feed points of the south row's MX lanes only (280 VDD and 294 VSS points), although its configuration said that both sets had been run. The north row's R0 set was first run during release 1.4 (``lane-r13-ir-r0``, on a rebuild of the 1.3 lane): 0.040833% (0.490 mV) on VSS against 0.04075% (0.489 mV) with the MX set, both far within 1.5%. The configuration now takes the R0 set, and the release sign-off was not run again for it (``runs/mono_closure.rst``, section Lane feed sets).

Own checks
----------

.. code-block:: text

   flat: func slow setup 0.068 ns (tns 0.000), hold 0.347 ns (tns 0.000)
   flat: shift fast setup 25.984 ns (tns 0.000), hold 0.045 ns (tns 0.000)
   jdec_lane targets: ok hold buffers 0.47% of the cell area (276 cells, 2099 of 442715 um2)
   jdec targets: ok hold buffers 3.23% of the cell area (2727 cells, 20249 of 627692 um2)
   SCAN PASS 8 chains, 2395 shifts, seed 1
   SCAN PASS 9 chains, 12840 shifts, seed 1
   jdec_netlist: XPROP PASS 9 control outputs known for 1200 core cycles after both resets
   THROUGHPUT PASS
   BENCH PASS 108031 core cycles, 35320 beats, 35346 trace lines
   speed grade: 7 of 7 faults caught
   speed grade: 8 of 8 faults caught
   equiv_rtl: 10 units of 1.3 proven, 0 not proven
   r13: 1 of 1 mutants proven equivalent

Flat timing passes at the six corner and mode pairs, the targets show no fault at either level, scan shift passes through every chain with the gates opened by ``scan_en``, four-state passes on the RTL and netlists of both levels, and the workload on the routed netlists takes 23,964 cycles against 90,656 busy cycles (ratio 1.057). The error report test passes on the 1.3 RTL. The speed-grade benches pass on the 1.3 RTL: the trace from reset and from a random start of the lanes, the release bench (every counted block at 6 cycles), and the reset bench (48 alignments).

Hand-off and earlier releases
-----------------------------

``make handoff`` gave 18 ``views: PASS`` lines and 9 ``gds: PASS`` lines over the five versions, and the hand-off SDCs of the 1.3 levels give the slacks of the project's constraints within 0.0 ps. ``make compare-released REFERENCE_BUILD=...`` against the fresh-clone build of 6190d5e found all 54 files of releases 1.0, 1.1 and 1.2 identical (DEF, netlist, three SPEF and GDS of the seven levels, and LEF and three Liberty views of the three lanes). The sixteen 1.3 files equal those of the working build from which ``lane-r13-rec`` and ``top-r13-rec`` were run.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of b088e77 with an empty ``HOME`` ran ``make ci THREADS=8``, which now also checks the 1.3 top's function (lock, design, bench, coverage and mutants), and passed: ``ci: 7 passed, 0 failed`` in 1,548 s, beside the rebuild on the same machine and above the 20 minutes aimed at.

The release commit is the one that adds the README's Release 1.3 section. The commits after b088e77 change only documents and run records. The closing lines of every step are in ``runs/excerpts/release_1_3_rebuild.txt``.
