Release 1.2
===========

Release 1.2 was built from commit 6190d5e in a fresh clone beside the locked limits, with an empty build folder, by ``make -j2 signoff THREADS=8`` and then ``make handoff THREADS=8``. That rebuilt releases 1.0, 1.1 and 1.2 to GDS, ran the release sign-off of all seven configurations, the own checks on every final database and the power breakdown, and wrote and read back the hand-off views of the four versions.

The first ``make signoff`` (commit 5866d47) stopped in the 1.2 own checks, after the sign-off of the frozen lane and top and the own checks of 1.0 and 1.1 had passed::

    make[1]: build/r12/src/rtl/common/jdec_sram_1p_512x32.sv: Permission denied
    make[1]: *** [tools/checks.mk:60: xprop-check-lane] Error 127

The four-state check was handed the lane's file list with its line breaks, so make ran the second file as a command. Commit 6190d5e passes it as one line. The clone was moved to that commit and ``make -j2 signoff`` was run again in the same folder with the finished sign-off runs and own checks of 1.0 and 1.1 marked done (``-o``), so that the layout stages, whose inputs had not changed, were kept and everything else ran. Its closing lines and those of ``make handoff`` are in ``excerpts/release_1_2_rebuild.txt``.

Verdicts
--------

::

  SIGNOFF PASS jdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS jdec: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS jdec_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS jdec_eco: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS jdec_r11: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS jdec_lane_r12: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS jdec_r12: 32 passed; not applicable: rebuilt, faults

Every run had ``signoff/pending`` empty and the release bars. The routed DEF, netlist and GDS of both 1.2 levels are byte-identical to those of the working folder, on which ``lane-r12-rec`` and ``top-r12-rec`` ran, so the layout repeats exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 lane (``lane-r12-r1``)
     - 1.2 top (``top-r12-r1``)
   * - power on the workload (mW)
     - 12.87 (goal 19.38)
     - 92.57 with its lanes (goal 124.1), 41.09 of its own
   * - setup slack, slow corner (ns)
     - +0.952
     - +0.188
   * - hold slack (ns)
     - +0.060
     - +0.108
   * - scan shift setup (ns)
     - +25.570
     - +21.230
   * - static drop
     - 0.033%
     - 0.818% (0.851% with the lane)
   * - cell area (um2)
     - 441,665
     - 616,936
   * - synthesized cells
     - 20,142
     - 24,875
   * - coverage and mutants
     - 97.7% and 94.6%, 29 of 30 and 19 of 20
     - 98.8% and 96.7%, 29 of 30 and 19 of 20

Lane feed sets
--------------

The lanes of the north row are placed R0 and those of the south row MX, and the top's straps cross them at different heights. ``lane-r12-r1`` fed the lane at the MX crossings only (280 VDD and 294 VSS points), although its configuration said that both sets had been run. ``make r12-supply`` now writes both sets from the routed 1.2 layouts, and its MX set equals the points of the release run exactly. Both were run afterwards with ``--only power,ir``, each with its own ``--out``, on the 1.2 layouts of the 1.4 release rebuild, whose checksums equal the released sums. Power came out at 12.872 mW in both, as in the release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - Points (VDD, VSS)
     - VDD
     - VSS
   * - ``lane-r12-ir-r0``
     - R0, north row
     - 280, 273
     - 0.029167%, 0.35 mV
     - 0.032833%, 0.394 mV
   * - ``lane-r12-ir-mx``
     - MX, south row
     - 280, 294
     - 0.029167%, 0.35 mV
     - 0.032667%, 0.392 mV

R0 gives 0.002 mV more on VSS, and both sets lie far within 1.5%. The configuration keeps MX as its default, so that the release rebuild repeats the signed-off run, and takes R0 with ``-D feed=r0``. The release sign-off was not run again with R0.

Own checks
----------

Both ``make signoff`` runs together ran the own checks on every final database. For 1.2 (``make own-checks-r12``):

- flat timing at every corner and mode: setup +0.156 ns (func, slow), hold +0.025 ns (shift, fast);
- the targets on both levels: 0 faults, the lane at 59.8% utilization routed with 0.37% hold buffers, the top with 5.36% hold buffers, no banned cell, the lanes and memories where the ECO lane and the kit-update top have them;
- scan shift: 8 chains of the lane (2,395 shifts) and 9 of the top (12,705 shifts), with the clock gates opened by ``scan_en``;
- four-state after reset on the lane's RTL and netlist and on the top's RTL and netlist (8 and 9 control outputs known), and the workload on the 1.2 netlists (``THROUGHPUT PASS``, ratio 1.057 in sign-off);
- the RTL proven equal to 1.1 register by register with the gates taken as enables: lane 3,825 flip-flops and 12,178 points, top 5,156 and 17,327;
- the clock-gating bench from reset and from a random start (``BENCH PASS``, 108,342 core cycles) and 22 of 22 of its gating mutants caught;
- the error report test on the 1.2 sources (``BENCH PASS``, 411 s).

The power breakdown then gave 12.872 mW for the lane and 41.087 mW for the top's own logic, with the same group savings as in the working folder (``runs/power.rst``). ``make handoff`` passed: every view and GDS of the four versions read back (21 lines of ``views: PASS`` and ``gds: PASS``), and every hand-off SDC's slacks lie within 0.0 ps of the project's constraints.

Releases 1.0 and 1.1
--------------------

The rebuild's release 1.0 and 1.1 files were compared byte by byte with a build of the 1.1 release commit 6f768a5 in another fresh clone (``make lane-final top-final eco-lane eco-top r11-top``). The routed DEF, netlist, parasitics of each corner and GDS of the four 1.0 levels and the 1.1 top, and the LEF and three timing views of both 1.0 lanes, are identical (38 of 38, ``excerpts/release_1_2_identical.txt``). The four 1.0 netlists also carry the checksums that the release 1.0 records give.

Not run or not checked
----------------------

- The kit's extra DRC rules, which release runs leave out above 10,000 cells, were run with ``make drc-extra-CONFIG`` in runs of their own: on the ECO lane (``drc-lane-eco-x1``, 753 s) and the 1.2 lane (in ``lane-r12-rec``, 994 s) in the working folder, and on the release clone's GDS of the 1.1 top (``drc-top-r11-x3``, 2,346 s) and the 1.2 top (``drc-top-r12-x1``, 2,356 s). All four passed (``excerpts/drc_extra.txt``). The tops' runs read the lane as a black box. Two earlier runs on the 1.1 top in the working folder were stopped for memory beside other runs. The density rules were not run, because no level carries fill.
- The ``rebuilt`` and ``faults`` checks had nothing to judge, and ``levels`` at the lanes, as the verdict lines say.
