Release 1.5 release build
=========================

Commit 9776e77 was built in a fresh clone with an empty build folder, beside the locked limits, and with pinned threads:

.. code-block:: sh

   make -j2 THREADS=8 handoff signoff -o signoff-lane -o signoff-top -o signoff-lane-eco -o signoff-top-eco \
       -o signoff-top-r11 -o signoff-lane-r12 -o signoff-top-r12 -o power-groups-r12 -o own-checks -o own-checks-eco \
       -o own-checks-r11 -o own-checks-r12 -o signoff-lane-r13 -o signoff-top-r13 -o power-groups-r13 -o own-checks-r13 \
       -o signoff-lane-mono -o signoff-top-mono -o own-checks-mono -o power-groups-mono -o r15-drc-extra -o r15-antenna

The ``-o`` options leave out the sign-off runs and own checks of releases 1.0 to 1.4, because their 86 layout files came out byte-identical to the sums of their release builds (``released: 86 files of releases 1.0 to 1.4 identical to the release builds``), whose runs signed them off. The sums now hold the derivative's 16 files beside the 70 of releases 1.0 to 1.3. Everything else ran: every version to GDS, the revision by its scripted stage on the clone's own base, the hand-off views of the eight versions with their read-back, the release sign-off of the three 1.5 layouts, their own checks and power breakdowns, the revision's benches and faults, and the mask list. The kit's extra DRC rules and the antenna target were left to two runs of their own in the same clone, started once the three GDS and the base lane's sign-off report were there, so that they ran beside the top's sign-off runs:

.. code-block:: sh

   make -j3 r15-drc-extra -o signoff-lane-r15 THREADS=2
   make r15-antenna ANTENNA_THREADS=2 R15_ANTENNA_LAYOUTS=jdec_lane:build/r15/jdec_lane   # and the same for build/r15/jdec and build/r15/metal/jdec, side by side

Two clones came before it. The clone of 943615d stopped after 25 s, because the base top's spare map, which its placement writes, had no rule (``No rule to make target 'build/r15/jdec/spares.txt'``). A fresh build had never made the revision before, because the earlier clone built the base alone. A dry run of the next clone (``make -n -k``) then found that the final netlists of the base lane and the revision had no rule either, which the revision's own checks name. Both were added (f581dda, 9776e77), and a dry run with both rules found none missing.

The base lane reached GDS 3 minutes after the start, the base top 18 minutes and the revision 24 minutes. The lane's release sign-off passed 10 minutes later, while the other versions were built, and the whole make ended after 58 minutes (3,506 s). The extra DRC rules ended 75 minutes after they started.

Sign-off
--------

Runs ``lane-r15-r1``, ``top-r15-r1`` and ``top-r15-metal-r1``, ``signoff run --release``, ``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS jdec_lane_r15: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS jdec_r15: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS jdec_r15_metal: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``jdec_lane_r15``
     - ``jdec_r15``
     - ``jdec_r15_metal``
   * - setup slack, slow corner (8.0 ns)
     - +0.256 ns
     - +0.294 ns
     - +0.294 ns
   * - hold slack
     - +0.062 ns (shift, fast corner)
     - +0.112 ns
     - +0.112 ns
   * - power on the workload at 125 MHz, typical corner (goal)
     - 14.27 mW (19.38)
     - 101.18 mW with its lanes (124.1)
     - 101.18 mW with its lanes (124.1)
   * - static drop (1.5% a level)
     - 0.038% (VDD, R0 feed set)
     - 0.811% (VDD), 0.849% with the lane's
     - 0.811% (VDD), 0.849% with the lane's
   * - cell area
     - 455,142 um2
     - 651,016 um2
     - 651,016 um2
   * - cells at synthesis, as sign-off counts
     - 20,079
     - 26,294
     - 26,730 (the patched RTL's reference)
   * - coverage, lines and branches
     - 97.7%, 94.6%
     - 98.8%, 96.8%
     - 98.9%, 97.0%
   * - mutants caught, drawn and control
     - 29 of 30, 19 of 20 (2 proved equivalent)
     - 28 of 30 (2 proved equivalent), 19 of 20
     - 28 of 30 (2 proved equivalent), 19 of 20
   * - frozen against the base top
     - 
     - 
     - pass, keep = base_layers, placement, clock_tree, ports, pins, pin_order, outline; 35 nets rerouted, 0 cells added, removed, resized or moved
   * - record, items passed
     - 18 of 18
     - 20 of 20
     - 19 of 19 (the figures of ``top-r15-metal-s1``)

The release runs leave out the kit's extra DRC rules above 10,000 cells. They ran on the same GDS in ``make r15-drc-extra`` with two threads each (runs ``drc-r15-lane``, ``drc-r15-top``, ``drc-r15-metal``), the tops with the lanes as black boxes, whose own run passed on the same lane GDS. The tops' extra rules ran on one core for about 65 minutes each:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1800 s     (jdec_lane_r15: ran 862 KLayout rules, 0 violations)
   PASS  drc          3 of 3 items passed, 4446 s     (jdec_r15: ran 862 KLayout rules, 0 violations)
   PASS  drc          3 of 3 items passed, 4487 s     (jdec_r15_metal: ran 862 KLayout rules, 0 violations)

No closure fix was needed at either level, because the base's were made before its sign-off (``runs/release_1_5_base.rst``) and the revision's new paths keep +1.936 ns of setup and +0.222 ns of hold (``runs/release_1_5_revision.rst``). The base's and the revision's files are byte-identical to those of the working build that was signed off first (``lane-r15-s3``, ``top-r15-s1``, ``top-r15-metal-s1``): ``make compare-r15`` gave ``compare: 22 of 22 identical; differ: none`` (DEF, netlist, GDS and the three extractions of each layout, and the lane's LEF and Liberty views).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base (``make own-checks-r15``)
     - Revision (``make own-checks-r15-metal``)
   * - flat timing, six corner and mode pairs, with the base lane
     - pass; setup +0.186 ns (func, slow), hold +0.058 ns (shift, fast)
     - pass; setup +0.186 ns (func, slow), hold +0.057 ns (shift, fast)
   * - targets
     - 0 faults at both levels; utilization 0.609 and 0.873; hold buffers 0.58% and 4.21%; 27 and 48 spare clusters, every cell within 179.7 and 174.2 um
     - not run: the spare checks hold for a base, whose spare inputs are all tied; no cell changed
   * - scan shift through every chain
     - SCAN PASS, 8 chains (2,410 shifts) and 9 chains (12,930 shifts)
     - SCAN PASS, 9 chains (12,930 shifts), the flop of ``extra_mask`` in chain 3
   * - four-state after reset
     - XPROP PASS on the 1.3 RTL and the base netlists of both levels
     - XPROP PASS on the revision's RTL and netlist
   * - throughput on the routed netlists
     - ratio 1.057 (23,964 cycles, 90,656 busy cycles)
     - ratio 1.057
   * - the revision's runs
     - 
     - ``r15_function`` on the routed netlists, BENCH PASS; ``make r15-bench`` 19 of 19 on RTL; ``make r15-faults`` 14 of 14 caught
   * - power breakdown at 125 MHz
     - lane 14.27 mW (clock tree 3.22, register clock pins 4.90, memories 3.26); top 44.09 mW of its own (clock tree 7.23, register clock pins 12.32, banks 18.20)
     - top 44.09 mW of its own, the same groups

Masks, antennas and spares
--------------------------

``make r15-masks`` compared the base and revision GDS, each the whole top with its lanes:

.. code-block:: text

   layer       purpose   gds      status            base   revision
   Activ       drawing   1/0      identical     17160558   17160558
   GatPoly     drawing   5/0      identical     11469672   11469672
   Cont        drawing   6/0      identical     39267315   39267315
   Metal1      drawing   8/0      changed       24607298   24607316
   Metal1      pin       8/2      identical      4146901    4146901
   Metal1      text      8/25     identical      2676243    2676243
   Metal1      res       8/29     identical         1408       1408
   Metal2      drawing   10/0     changed       13314316   13314490
   Metal2      pin       10/2     identical     11482080   11482080
   Metal2      text      10/25    identical      5191776    5191776
   Metal2      res       10/29    identical      3147264    3147264
   pSD         drawing   14/0     identical      3481358    3481358
   DigiBnd     drawing   16/0     identical       901688     901688
   Via1        drawing   19/0     changed        8763012    8763046
   SRAM        drawing   25/0     identical       681984     681984
   Via2        drawing   29/0     changed        4745940    4746034
   Metal3      drawing   30/0     changed        5530997    5531195
   Metal3      pin       30/2     identical      5934320    5934320
   Metal3      text      30/25    identical      2691312    2691312
   Metal3      res       30/29    identical      1582080    1582080
   NWell       drawing   31/0     identical      2341393    2341393
   Via3        drawing   49/0     changed        2395516    2395566
   Metal4      drawing   50/0     changed         704415     704484
   Metal4      pin       50/2     identical         2728       2728
   Metal4      text      50/25    identical         2728       2728
   TEXT        drawing   63/0     identical     13064436   13064436
   Via4        drawing   66/0     changed        1051406    1051414
   Metal5      drawing   67/0     changed         256986     256996
   Recog       diode     99/31    identical         8436       8436
   TopVia1     drawing   125/0    identical       174149     174149
   TopMetal1   drawing   126/0    identical        52163      52163
   TopMetal1   pin       126/2    identical          164        164
   TopMetal1   text      126/25   identical            8          8
   TopVia2     drawing   133/0    identical        13606      13606
   TopMetal2   drawing   134/0    identical         3674       3674
   TopMetal2   pin       134/2    identical          158        158
   TopMetal2   text      134/25   identical            2          2
   prBoundary  boundary  189/4    identical       831690     831690
   unnamed     -         235/4    identical          552        552
   masks to order: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   masks: 9 layers changed (Metal1.drawing 8/0, Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0), 30 identical; rule met

The stricter antenna deck (``make r15-antenna``) judges every net by the kit's limits without a diode, and counts a layer only while the net reaches no diffusion at that layer's own connectivity. It passes on the three GDS, with thin margins on base nets:

.. list-table::
   :header-rows: 1

   * - GDS
     - Markers
     - Highest ratio (limit 200)
     - Time, 2 threads
   * - base lane
     - 0
     - 196.8, Metal4 cumulative, the gate at 452.285, 318.540 um (``hold8762/A``)
     - 447 s
   * - base top, lanes included
     - 0
     - 198.2, Metal4 cumulative, at 77.295, 928.920 um (a flop of ``u_port2``)
     - 1,383 s
   * - revision top, lanes included
     - 0
     - 198.2, the same gate
     - 1,381 s

The target's runner, as committed, was seen to fail on a scratch copy of the revision with ``spare36_diode2`` left off ``_05573_`` and that net lengthened by a 150 um Metal3 stub (exit 1 after 1,205 s on 8 threads): ``antenna: FAIL 10 markers (Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2), highest ratio 232.5 (Metal3 cumulative, limit 200.0)``, on the two multiplexer inputs of that net. Leaving the diode off alone raises the net's ratio from 16.8 to 99.6, below the limit, so the stub was needed to make the cut fail. The kit's own deck passes the same copy, because the net reaches its driver's diffusion through Metal4. Its derivation was seen to fail on a copy of the kit's deck whose diode line had changed (``the diode flag edit matches 0 times``).

The revision leaves 95 inverters, 95 NAND2, 96 NOR2, 49 AOI21, 48 OAI21, 48 multiplexers, 48 buffers, 49 flops and 225 diodes free in its 48 clusters, and ``spare36_mux`` closed by held wiring (``spare_inventory.txt``).

Hand-off and earlier releases
-----------------------------

``make handoff`` wrote and read back the views of the eight versions: 30 ``views: PASS`` and 14 ``gds: PASS``, among them the base's lane and top in both modes, the revision's top in both modes, and the two tops' own abstracts (28 mode views and 2 abstracts) (``views: PASS jdec abstract``, 240 signal pins in the LEF and in the Liberty of each corner). The revision's folder also holds ``metal_eco.rpt``, ``spare_inventory.txt`` and ``mask_list.txt``. The clone was then brought to 8c822a2, which adds the revision's ECO note (``eco/release_1_5_note.rst``) to its hand-off folder, and ``make handoff-r15 THREADS=8`` ran again in about 30 s with the build folder kept. It rebuilt nothing and read the 1.5 views back again (8 ``views: PASS``, 3 ``gds: PASS``). ``make released-check`` found the 86 files of releases 1.0 to 1.4 identical to the sums.

Not run or listed
-----------------

- The density rules were not run, because no layout carries fill.
- The targets' spare checks were not run on the revision, whose spare inputs are no longer all tied.
- The stricter antenna deck passes by 3.2 (lane) and 1.8 (tops) of 200 on base nets; a change near those nets could reach the limit.
- The revision's sign-off bench holds eleven locked runs and ``r15_function``; ``sparse_dense`` runs in ``make r15-bench``.
- Metal2 was not kept clear over spare inputs, and two top clusters serve no logic.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of e527469 with an empty ``HOME`` ran ``make ci THREADS=8`` and passed: ``ci: 7 passed, 0 failed`` in 1,213 s (20.2 minutes), beside the two top runs of the extra DRC rules.

The release commit is the one that adds the README's Release 1.5 section. The commits after 9776e77 change documents and run records, the released sums with the rule that reads them (cf5b7c3), which now take in the 22 files of the 1.5 layouts from this build (108 files in all), and the hand-off recipe, which gained the ECO note (8c822a2) and was run again in the clone as above. The closing lines of every step are in ``runs/excerpts/release_1_5_rebuild.txt``.
