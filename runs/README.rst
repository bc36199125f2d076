Runs
====

Each row is one run of the flow from the commit named. Timing is at the slow corner with 5% derates and the specification's uncertainty; before the clock tree it rests on ideal clocks and estimated wires. Records of the runs that decided something are beside this table. ``signoff.csv`` holds the main figures of the last recorded sign-off run of each level; ``signoff run CONFIG --record`` writes it, and the sign-off's check ``record`` holds later runs to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``lane-p1``
     - 9a632e9
     - jdec_lane
     - placement
     - +1.11
     - 0
     - not run
     - not run
     - not run
     - 724,533
     - lane_placement.rst
   * - ``lane-p2``
     - 33cf50c
     - jdec_lane
     - placement
     - +1.07
     - 0
     - not run
     - not run
     - not run
     - 724,004
     - lane_placement.rst
   * - ``top-p1``
     - e93685d
     - jdec
     - placement
     - +1.11
     - 0
     - -0.11 (ideal clocks)
     - 0.10 (placement)
     - not run
     - 6,420,801 with the lanes
     - top_placement.rst
   * - ``lane-b1``
     - 26e8ded
     - jdec_lane
     - sign-off
     - +1.17
     - 0
     - +0.015 (shift, fast)
     - 0
     - 0
     - 737,318
     - lane_backend.rst
   * - ``lane-b2``
     - 26e8ded
     - jdec_lane
     - sign-off
     - +1.17
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0
     - 737,318
     - lane_backend.rst
   * - ``lane-b3``
     - 26e8ded
     - jdec_lane
     - sign-off
     - +1.17
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0
     - 737,318
     - lane_backend.rst
   * - ``lane-s1``
     - a8097aa
     - jdec_lane
     - sign-off, recorded
     - +1.17
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0
     - 737,318
     - lane_backend.rst
   * - ``lane-s2``
     - 6fb713d
     - jdec_lane
     - sign-off, SIGNOFF PASS
     - +1.17
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0
     - 737,318
     - lane_backend.rst, excerpts/lane_signoff_s2.txt
   * - ``top-b2``
     - 056b5b5
     - jdec
     - sign-off, FAIL (electrical on a since-removed pending row; six checks open)
     - +0.37
     - 0
     - +0.10 (fast)
     - 0
     - 0
     - 562,250 of cells
     - top_backend.rst, excerpts/top_signoff_b2.txt
   * - ``top-s3``
     - fd5b0f2 layout, ae60ef0 configuration
     - jdec
     - sign-off, SIGNOFF PASS, recorded (layout not rebuilt by the scripts)
     - +0.366
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 562,250 of cells
     - closure.rst, excerpts/top_signoff_s3.txt
   * - ``lane-s3``
     - ae60ef0
     - jdec_lane
     - sign-off, SIGNOFF PASS, recorded
     - +1.106
     - 0
     - +0.075 (shift, fast)
     - 0
     - 0
     - 419,233 of cells
     - closure.rst
   * - ``top-s4``
     - ae60ef0 without the setup fix
     - jdec
     - sign-off, FAIL on setup, stopped
     - -0.025
     - -0.025
     - not reached
     - 0
     - not reached
     - not reached
     - closure.rst
   * - ``top-s5``
     - ae60ef0
     - jdec
     - sign-off, stopped at lvs (lane layout file rewritten)
     - +0.171
     - 0
     - +0.112 (fast)
     - 0
     - not reached
     - not reached
     - closure.rst
   * - ``lane-s4``
     - ae60ef0
     - jdec_lane
     - sign-off, SIGNOFF PASS, recorded
     - +1.106
     - 0
     - +0.075 (shift, fast)
     - 0
     - 0
     - 419,233 of cells
     - closure.rst
   * - ``top-s6``
     - ae60ef0
     - jdec
     - sign-off, SIGNOFF PASS, recorded
     - +0.171
     - 0
     - +0.112
     - 0
     - 0
     - 564,347 of cells
     - closure.rst
   * - ``lane-e1``
     - ae60ef0
     - jdec_lane (ECO)
     - sign-off, SIGNOFF PASS (layout file rewritten afterwards)
     - +1.018
     - 0
     - +0.027 (shift, fast)
     - 0
     - 0
     - 430,207 of cells
     - eco.rst
   * - ``top-e1``
     - ae60ef0
     - jdec (ECO)
     - sign-off, stopped at lvs (lane-e1 on an older layout file)
     - not recorded
     - 0
     - not recorded
     - 0
     - not reached
     - not reached
     - eco.rst
   * - ``lane-e2``
     - ae60ef0
     - jdec_lane (ECO)
     - sign-off, SIGNOFF PASS, recorded
     - +1.018
     - 0
     - +0.027 (shift, fast)
     - 0
     - 0
     - 430,207 of cells
     - eco.rst
   * - ``top-e2``
     - ae60ef0
     - jdec (ECO)
     - sign-off, SIGNOFF PASS, recorded
     - +0.395
     - 0
     - +0.063
     - 0
     - 0
     - 585,197 of cells
     - eco.rst
   * - ``lane-s5``
     - ae2bcc2
     - jdec_lane
     - sign-off, SIGNOFF PASS, recorded
     - +1.106
     - 0
     - +0.075 (shift, fast)
     - 0
     - 0
     - 419,233 of cells
     - closure.rst, excerpts/lane_signoff_s5.txt
   * - ``lane-e3``
     - ae2bcc2
     - jdec_lane (ECO)
     - sign-off, SIGNOFF PASS, recorded
     - +1.018
     - 0
     - +0.027 (shift, fast)
     - 0
     - 0
     - 430,207 of cells
     - eco.rst, excerpts/lane_eco_signoff_e3.txt
   * - ``top-s7``
     - ae2bcc2
     - jdec
     - sign-off, SIGNOFF PASS, recorded
     - +0.171
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 564,347 of cells
     - closure.rst, excerpts/top_signoff_s7.txt
   * - ``top-e3``
     - ae2bcc2
     - jdec (ECO)
     - sign-off, SIGNOFF PASS, recorded
     - +0.395
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 585,197 of cells
     - eco.rst, excerpts/top_eco_signoff_e3.txt
   * - ``lane-s6``
     - 6a5985a
     - jdec_lane
     - sign-off, SIGNOFF FAIL (record only)
     - +0.801
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0
     - 419,939 of cells
     - rc_corners.rst, excerpts/rc_corners_failures.txt
   * - ``lane-s7``
     - 6a5985a
     - jdec_lane
     - sign-off, SIGNOFF PASS, recorded
     - +0.801
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0
     - 419,939 of cells
     - rc_corners.rst, excerpts/lane_signoff_s7.txt
   * - ``top-s8``
     - 6a5985a
     - jdec
     - sign-off, SIGNOFF PASS, recorded
     - +0.267
     - 0
     - +0.074 (fast)
     - 0
     - 0
     - 564,235 of cells
     - rc_corners.rst, excerpts/top_signoff_s8.txt
   * - ``lane-e4``
     - 6a5985a
     - jdec_lane (ECO)
     - sign-off, SIGNOFF FAIL (antenna only), on the route before the second antenna check
     - +1.060
     - 0
     - +0.064 (shift, fast)
     - 0
     - 0
     - 429,820 of cells
     - rc_corners.rst, excerpts/rc_corners_failures.txt
   * - ``lane-e5``
     - 6a5985a
     - jdec_lane (ECO)
     - sign-off, SIGNOFF PASS, recorded
     - +1.060
     - 0
     - +0.064 (shift, fast)
     - 0
     - 0
     - 429,826 of cells
     - rc_corners.rst, excerpts/lane_eco_signoff_e5.txt
   * - ``top-e4``
     - 6a5985a
     - jdec (ECO)
     - sign-off, SIGNOFF PASS, recorded
     - +0.284
     - 0
     - +0.096
     - 0
     - 0
     - 594,909
     - rc_corners.rst, excerpts/top_eco_signoff_e4.txt
   * - ``lane-r1``
     - e89272a
     - jdec_lane
     - release sign-off in a fresh clone, SIGNOFF PASS
     - +0.801
     - 0
     - +0.065 (shift, fast)
     - 0
     - 0
     - 419,939 of cells
     - release.rst, excerpts/release_lane_r1.txt
   * - ``top-r1``
     - e89272a
     - jdec
     - release sign-off in a fresh clone, SIGNOFF PASS
     - +0.267
     - 0
     - +0.074 (fast)
     - 0
     - 0
     - 564,235 of cells
     - release.rst, excerpts/release_top_r1.txt
   * - ``lane-eco-r1``
     - e89272a
     - jdec_lane (ECO)
     - release sign-off in a fresh clone, SIGNOFF PASS
     - +1.060
     - 0
     - +0.064 (shift, fast)
     - 0
     - 0
     - 429,826 of cells
     - release.rst, excerpts/release_lane_eco_r1.txt
   * - ``top-eco-r1``
     - e89272a
     - jdec (ECO)
     - release sign-off in a fresh clone, SIGNOFF PASS
     - +0.284
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 594,909 of cells
     - release.rst, excerpts/release_top_eco_r1.txt
   * - ``top-r11-s1``
     - uncommitted, before 39319a0
     - jdec (1.1)
     - partial sign-off, netlist reader stopped on a name clash
     - +0.175
     - 0
     - +0.112 (fast)
     - 0
     - not run
     - 605,667 of cells
     - eco_1_1.rst
   * - ``top-r11-s2``
     - uncommitted, before 39319a0
     - jdec (1.1)
     - partial sign-off, parasitics, power and frozen fail
     - +0.204
     - 0
     - +0.117 (fast)
     - 0
     - not run
     - 605,828 of cells
     - eco_1_1.rst
   * - ``top-r11-s3``
     - 39319a0
     - jdec (1.1)
     - partial sign-off, 22 of 22 pass
     - +0.215
     - 0
     - +0.117 (fast)
     - 0
     - not run
     - 605,828 of cells
     - eco_1_1.rst
   * - ``top-r11-f1``
     - 2937a32
     - jdec (1.1)
     - whole sign-off, LVS fails on a stale lane report, stopped in the extra DRC rules
     - +0.215
     - 0
     - +0.117 (fast)
     - 0
     - not finished
     - 605,828 of cells
     - eco_1_1.rst
   * - ``top-r11-rec``
     - aa0f97f
     - jdec (1.1)
     - figures recorded (--only, --record)
     - +0.215
     - 0
     - +0.117 (fast)
     - 0
     - not run
     - 605,828 of cells
     - eco_1_1.rst
   * - ``top-r11-p1``
     - ef58d23
     - jdec (1.1)
     - release sign-off in the working folder, SIGNOFF PASS
     - +0.215
     - 0
     - +0.117 (fast)
     - 0
     - 0
     - 605,828 of cells
     - eco_1_1.rst
   * - ``lane-r2``
     - 41e4824
     - jdec_lane
     - release sign-off in a fresh clone, SIGNOFF PASS, fed at the strap crossings
     - +0.801
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 419,939 of cells
     - release_1_1.rst
   * - ``top-r2``
     - 41e4824
     - jdec
     - release sign-off in a fresh clone, SIGNOFF PASS
     - +0.267
     - 0
     - +0.074 (fast)
     - 0
     - 0
     - 564,235 of cells
     - release_1_1.rst
   * - ``lane-eco-r2``
     - 41e4824
     - jdec_lane (ECO)
     - release sign-off in a fresh clone, SIGNOFF PASS, fed at the strap crossings
     - +1.060
     - 0
     - +0.064 (fast)
     - 0
     - 0
     - 429,826 of cells
     - release_1_1.rst
   * - ``top-eco-r2``
     - 41e4824
     - jdec (ECO)
     - release sign-off in a fresh clone, SIGNOFF PASS
     - +0.284
     - 0
     - +0.096 (fast)
     - 0
     - 0
     - 594,909 of cells
     - release_1_1.rst
   * - ``top-r11-r1``
     - 41e4824
     - jdec (1.1)
     - release sign-off in a fresh clone, SIGNOFF PASS
     - +0.215
     - 0
     - +0.117 (fast)
     - 0
     - 0
     - 605,828 of cells
     - release_1_1.rst, excerpts/release_top_r11_r1.txt
   * - ``lane-eco-p1``
     - 459fd30
     - jdec_lane (ECO)
     - power only, 22.797 mW, the 1.1 breakdown
     - +1.060
     - 0
     - +0.064 (fast)
     - 0
     - not run
     - 429,826 of cells
     - power.rst
   * - ``top-r11-p1``
     - 459fd30
     - jdec (1.1)
     - power only, 54.823 mW of its own
     - +0.215
     - 0
     - +0.117 (fast)
     - 0
     - not run
     - 605,828 of cells
     - power.rst
   * - ``lane-r12-b1``
     - d69d24c, patch empty
     - jdec_lane (1.2 flow, 1.1 RTL)
     - final; power only, 22.942 mW
     - +0.688
     - 0
     - +0.119 (fast)
     - 0
     - not run
     - not read
     - r12_build.rst
   * - ``lane-r12-p1``
     - d69d24c
     - jdec_lane (1.2)
     - final; power only, 12.872 mW
     - +0.902
     - 0
     - +0.101 (fast)
     - 0
     - not run
     - 441,665 of cells
     - r12_build.rst, power.rst
   * - ``top-r12-p1``
     - d69d24c
     - jdec (1.2)
     - final; power only, 41.051 mW of its own; flat hold -0.007 ns
     - +0.109
     - 0
     - +0.035 (fast)
     - 0
     - not run
     - not read
     - r12_build.rst
   * - ``lane-r12-c1``
     - d69d24c
     - jdec_lane (1.2)
     - sign-off --only, 24 of 24 checks
     - +0.952
     - 0
     - +0.060
     - 0
     - not run
     - 441,665 of cells
     - r12_build.rst
   * - ``top-r12-c2``
     - 717e749
     - jdec (1.2)
     - sign-off --only, stopped after electrical failed (2 pins over 300 fF)
     - +0.102
     - 0
     - +0.102 (fast)
     - 0
     - not run
     - not read
     - r12_build.rst
   * - ``top-r12-c3``
     - 4b0969a
     - jdec (1.2)
     - sign-off --only, 20 checks passed, 4 stopped on the lane's emptied report
     - +0.188
     - 0
     - +0.108
     - 0
     - not run
     - 616,936 of cells
     - r12_build.rst
   * - ``r12-f1``, ``lane-r12-f1``
     - 7f57e60
     - jdec, jdec_lane (1.2)
     - function checks: bench, coverage, mutants 29 of 30 and 19 of 20 each
     - 
     - 
     - 
     - 
     - 
     - 
     - tb/README.rst
   * - ``lane-r12-rec``
     - 4b0969a
     - jdec_lane (1.2)
     - whole sign-off with the extra DRC rules, --record, SIGNOFF PASS
     - +0.952
     - 0
     - +0.060
     - 0
     - 0
     - 441,665 of cells
     - r12_build.rst
   * - ``top-r12-rec``
     - 4b0969a
     - jdec (1.2)
     - sign-off --only ten checks, --record, 92.573 mW with its lanes
     - +0.188
     - 0
     - +0.108
     - 0
     - not run
     - 616,936 of cells
     - r12_build.rst, power.rst
   * - ``drc-lane-eco-x1``
     - 459fd30
     - jdec_lane (ECO)
     - sign-off --only drc with the extra rules, passed in 753 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_1_2.rst
   * - ``drc-top-r11-x1``, ``x2``
     - 459fd30
     - jdec (1.1)
     - sign-off --only drc with the extra rules, both stopped for memory beside other runs
     - 
     - 
     - 
     - 
     - not finished
     - 
     - release_1_2.rst
   * - ``drc-top-r11-x3``, ``drc-top-r12-x1``
     - 6190d5e
     - jdec (1.1, 1.2)
     - sign-off --only drc with the extra rules on the release clone's GDS, passed in 2,346 s and 2,356 s
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_1_2.rst, excerpts/drc_extra.txt
   * - ``flat-r10-w1``, ``flat-eco-w1``, ``flat-r11-w1``, ``flat-r12-w3``
     - working folder
     - flat, every version
     - flat timing, every corner and mode
     - +0.268, +0.221, +0.077, +0.156
     - 0
     - +0.028, +0.034, +0.083, +0.025
     - 
     - 
     - 
     - flat_timing.rst
   * - ``lane-r3``, ``top-r3``, ``lane-eco-r3``, ``top-eco-r3``, ``top-r11-r2``
     - 6190d5e
     - 1.0 and 1.1
     - release sign-off in a fresh clone, SIGNOFF PASS, files byte-identical to the 1.1 release build
     - as ``lane-r2`` to ``top-r11-r1``
     - 0
     - the same
     - 0
     - 0
     - the same
     - release_1_2.rst
   * - ``lane-r12-r1``
     - 6190d5e
     - jdec_lane (1.2)
     - release sign-off in a fresh clone, SIGNOFF PASS, 12.872 mW
     - +0.952
     - 0
     - +0.060
     - 0
     - 0
     - 441,665 of cells
     - release_1_2.rst
   * - ``top-r12-r1``
     - 6190d5e
     - jdec (1.2)
     - release sign-off in a fresh clone, SIGNOFF PASS, 92.573 mW with its lanes
     - +0.188
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - 616,936 of cells
     - release_1_2.rst
   * - ``lane-m1``
     - 037d9e3
     - jdec_lane (1.2 at 8.0 ns)
     - timing only, the routed 1.2 lane under the 1.3 limits; every timing check passes
     - +0.257
     - 0
     - +0.060 (fast)
     - 0
     - not run
     - 441,665 of cells
     - r13_measure.rst
   * - ``top-m1``
     - 037d9e3
     - jdec (1.2 at 8.0 and 16.0 ns)
     - timing only, the routed 1.2 top under the 1.3 limits; slack fails, 93 endpoints
     - -0.507
     - -14.2
     - +0.108 (fast)
     - 0
     - not run
     - 616,936 of cells
     - r13_measure.rst
   * - ``lane-r13-b1``
     - 037d9e3
     - jdec_lane (1.3)
     - clock tree; stopped, memory lead 1.101 to 1.139 ns below the window
     - -1.857 before repair
     - -11.9
     - +0.019 (fast)
     - not run
     - not run
     - not run
     - r13_build.rst
   * - ``lane-r13-b2``, ``lane-r13-s1``
     - 84753a7
     - jdec_lane (1.3)
     - final, lead 1.302 to 1.307 ns; sign-off 30 checks pass, record has no row
     - +0.323
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 443,554 of cells
     - r13_build.rst
   * - ``lane-r13-rec``
     - 167457b
     - jdec_lane (1.3)
     - sign-off with --record, SIGNOFF PASS, extra DRC rules included, 14.03 mW
     - +0.323
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 443,554 of cells
     - r13_build.rst
   * - ``top-r13-t1``
     - 1cfd6f9 (1.2 RTL)
     - jdec (trial)
     - clock tree; stopped, bank lead 1.715 to 1.781 ns, the delay loop inserted nothing
     - -0.482 before repair
     - -1.58
     - -0.064 (fast)
     - not run
     - not run
     - not run
     - r13_build.rst
   * - ``top-r13-b1``, ``top-r13-s1``
     - 1cfd6f9
     - jdec (1.3)
     - final, bank lead 1.0 ns target; sign-off slack and electrical only
     - +0.047
     - 0
     - +0.103 (fast)
     - 0
     - not run
     - not run
     - r13_build.rst
   * - ``top-r13-b2``, ``top-r13-s2``
     - 5bf66f4
     - jdec (1.3)
     - final, bank lead 0.9 ns target; sign-off without DRC: crossings unlisted (configuration fault) and levels fail, 28 checks pass, 100.07 mW; flat shift hold -0.005 ns
     - +0.093
     - 0
     - +0.094 (fast)
     - 0
     - not run
     - 637,480 of cells
     - r13_build.rst
   * - ``top-r13-b3``, ``top-r13-s3``
     - 3952efc
     - jdec (1.3)
     - final, three hold buffers at each reset bypass; flat timing passes (+0.068 setup, +0.045 hold)
     - +0.134
     - 0
     - +0.113 (fast)
     - 0
     - not run
     - not run
     - r13_build.rst
   * - ``top-r13-rec``
     - 5520b95 (3952efc's databases)
     - jdec (1.3)
     - sign-off with --record, SIGNOFF PASS, extra DRC rules included (2,402 s), 100.04 mW with its lanes
     - +0.134
     - 0
     - +0.113 (fast)
     - 0
     - 0
     - 632,740 of cells
     - r13_build.rst
   * - ``lane-r13-r1``
     - b088e77
     - jdec_lane (1.3)
     - release sign-off in a fresh clone, SIGNOFF PASS, 14.029 mW
     - +0.323
     - 0
     - +0.059 (fast)
     - 0
     - 0
     - 443,554 of cells
     - release_1_3.rst
   * - ``top-r13-r1``
     - b088e77
     - jdec (1.3)
     - release sign-off in a fresh clone, SIGNOFF PASS, 100.04 mW with its lanes
     - +0.134
     - 0
     - +0.113 (fast)
     - 0
     - 0
     - 632,740 of cells
     - release_1_3.rst
   * - ``lane-mono-p1``
     - a6237a4
     - jdec_lane_mono
     - placement; memory lead window read from the placed paths
     - +0.641
     - 0
     - not run
     - not run
     - not run
     - 630,998 with memories
     - mono_build.rst
   * - ``lane-mono-b1``
     - a6237a4, two lead buffers
     - jdec_lane_mono
     - final, lead 1.297 to 1.301 ns
     - +0.346
     - 0
     - +0.108 (fast)
     - 0
     - 0
     - not run
     - mono_build.rst
   * - ``lane-mono-b2``, ``lane-mono-s1``
     - a6237a4
     - jdec_lane_mono
     - final, lead 1.156 to 1.160 ns; sign-off 28 checks pass, mutants (24 of 30) and record fail, 13.04 mW
     - +0.391
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 385,650 of cells
     - mono_build.rst
   * - ``top-mono-b1``
     - a6237a4
     - jdec_mono
     - final, bank lead 0.929 to 0.969 ns
     - +0.133
     - 0
     - +0.118 (fast)
     - 0
     - 0
     - not run
     - mono_build.rst
   * - ``lane-mono-s2``
     - 7ce754f
     - jdec_lane_mono
     - sign-off with --record; design fails (15 bench runs, a file written), mutants pass
     - +0.391
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 385,650 of cells
     - mono_build.rst
   * - ``top-mono-s1``, ``top-mono-s2``
     - 7ce754f
     - jdec_mono
     - sign-off, stopped at the bench change and in DRC; mutants 25 of 30
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - mono_build.rst
   * - ``lane-mono-b3``, ``lane-mono-s3``
     - c1bcb1f, bench a30b870
     - jdec_lane_mono
     - final, port diode back on core_rst_n; sign-off with --record, SIGNOFF PASS (29 checks, extra DRC rules included), 13.04 mW
     - +0.419
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 385,645 of cells
     - mono_build.rst
   * - ``top-mono-b2``, ``top-mono-s3``
     - c1bcb1f, bench a30b870
     - jdec_mono
     - final on the rebuilt lane; sign-off with --record, 29 checks pass (extra DRC rules included), mutants 25 of 30 fail, 94.96 mW with its lanes
     - +0.089
     - 0
     - +0.117 (fast)
     - 0
     - 0
     - 630,286 of cells
     - mono_build.rst
   * - ``lane-mono-f4``, ``top-mono-f4``
     - 50c50d0
     - jdec_lane_mono, jdec_mono
     - sign-off lock, design, bench, coverage and mutants only; mutants 29 of 30 (lane) and 28 of 30 (top)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mono_build.rst
   * - ``lane-mono-s4``
     - b36312d (databases of c1bcb1f)
     - jdec_lane_mono
     - sign-off, SIGNOFF PASS (30 checks, record included)
     - +0.419
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 385,645 of cells
     - mono_build.rst
   * - ``top-mono-s4``
     - b36312d (databases of c1bcb1f)
     - jdec_mono
     - sign-off, SIGNOFF PASS (31 checks, record included), 94.96 mW with its lanes
     - +0.089
     - 0
     - +0.117 (fast)
     - 0
     - 0
     - 630,286 of cells
     - mono_build.rst
   * - ``lane-mono-b4``
     - 074dce5
     - jdec_lane_mono
     - final from an empty build folder, byte-identical to ``lane-mono-b3``
     - +0.380
     - 0
     - +0.110 (fast)
     - 0
     - 0
     - not run
     - mono_closure.rst
   * - ``top-mono-b3``
     - 074dce5
     - jdec_mono
     - final from an empty build folder; write data into the banks +0.781 on global routes, -0.131 on 7 endpoints extracted
     - +0.128
     - 0
     - +0.119 (fast)
     - 0
     - 0
     - not run
     - mono_closure.rst
   * - ``top-mono-b4``, ``top-mono-q1``
     - b45e72e with the lead window of 0b6225b
     - jdec_mono
     - final with the fitted layer RC; sign-off slack and electrical: setup +0.470, hold +0.042 (shift, fast); flat hold -0.023 (shift, fast)
     - +0.440
     - 0
     - +0.118 (fast)
     - 0
     - 0
     - not run
     - mono_closure.rst
   * - ``top-mono-b5``, ``top-mono-q2``
     - b45e72e, steps toward 0b6225b
     - jdec_mono
     - final, shift-mode hold repaired on extracted wires to 0.1; sign-off setup +0.470, hold +0.072; flat hold +0.008
     - +0.440
     - 0
     - +0.118 (fast)
     - 0
     - 0
     - not run
     - mono_closure.rst
   * - ``top-mono-b6``
     - b45e72e, steps toward 0b6225b
     - jdec_mono
     - final, to 0.15; flat hold -0.006 on ``ctrl_rst_n`` (shift, fast)
     - +0.447
     - 0
     - +0.156 (fast)
     - 0
     - 0
     - not run
     - mono_closure.rst
   * - ``top-mono-b7``
     - 0b6225b
     - jdec_mono
     - final, eight reset pin hold buffers; flat timing passes
     - +0.192
     - 0
     - +0.155 (fast)
     - 0
     - 0
     - not run
     - mono_closure.rst
   * - ``lane-mono-ir-r0``, ``lane-mono-ir-mx``
     - 468f31d
     - jdec_lane_mono
     - sign-off power and ir only, each feed set: 0.034917% and 0.035% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mono_closure.rst
   * - ``lane-r13-ir-r0``, ``lane-r13-ir-mx``
     - 468f31d
     - jdec_lane_r13
     - sign-off power and ir only on a rebuild of the 1.3 lane: 0.040833% and 0.04075% (VSS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - mono_closure.rst, release_1_3.rst
   * - ``lane-mono-rec``
     - d63df9a
     - jdec_lane_mono
     - sign-off with --record on the working build, SIGNOFF PASS (29 checks, 862 DRC rules with the extra rules)
     - +0.419
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 385,645 of cells
     - release_1_4.rst
   * - ``top-mono-rec1``
     - d63df9a
     - jdec_mono
     - sign-off with --record on the working build: figures written; DRC and LVS failed, the lane's report not yet written
     - +0.249
     - 0
     - +0.154 (fast)
     - 0
     - not run
     - 658,052 of cells
     - release_1_4.rst
   * - ``top-mono-rec2``
     - 4186041
     - jdec_mono
     - sign-off with --record on the working build, SIGNOFF PASS (30 checks, 862 DRC rules with the extra rules)
     - +0.249
     - 0
     - +0.154 (fast)
     - 0
     - 0
     - 658,052 of cells
     - release_1_4.rst
   * - ``lane-mono-r1``
     - d63df9a, fresh clone
     - jdec_lane_mono
     - release sign-off, SIGNOFF PASS (30 checks), 13.04 mW, 0.035%
     - +0.419
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 385,645 of cells
     - release_1_4.rst
   * - ``top-mono-r1``
     - d63df9a, fresh clone
     - jdec_mono
     - release sign-off, 30 checks pass, record fails on the cell area (658,052 against 630,286 recorded), 95.39 mW
     - +0.249
     - 0
     - +0.154 (fast)
     - 0
     - 0
     - 658,052 of cells
     - release_1_4.rst
   * - ``top-mono-r2``
     - 4186041, the same clone and files
     - jdec_mono
     - release sign-off, SIGNOFF PASS (31 checks), 95.39 mW with its lanes, 0.775%
     - +0.249
     - 0
     - +0.154 (fast)
     - 0
     - 0
     - 658,052 of cells
     - release_1_4.rst
   * - ``lane-r15-b1``
     - before c3fa0cf
     - jdec_lane (1.5 base)
     - final; 20 clusters on a 250 um core grid; routed clean
     - +0.306
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - not measured
     - release_1_5_base.rst
   * - ``lane-r15-s1``
     - before c3fa0cf
     - jdec_lane (1.5 base)
     - sign-off of lane-r15-b1 stopped: a tie net named as its tie cell stopped the netlist reader
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - release_1_5_base.rst
   * - ``lane-r15-b2``
     - before c3fa0cf
     - jdec_lane (1.5 base)
     - detailed route stopped after 12 minutes of retries on six Metal1 markers at sg13g2_and2_1
     - not reached
     - not reached
     - not reached
     - 0
     - 6
     - not reached
     - release_1_5_base.rst
   * - ``lane-r15-b3``, ``lane-r15-s2``
     - before c3fa0cf
     - jdec_lane (1.5 base)
     - final with sg13g2_and2_1 padded, 21 clusters; sign-off passed every check but record (no row yet)
     - +0.315
     - 0
     - +0.053 (fast)
     - 0
     - 0
     - 451,280 of cells
     - release_1_5_base.rst
   * - ``lane-r15-b4``, ``lane-r15-b5``
     - before 3883806
     - jdec_lane (1.5 base)
     - final; targets fail, a cell 189.9 um and then 188.9 um from a cluster
     - +0.174 in the flow (b5)
     - 0
     - +0.110 (fast) in the flow (b5)
     - 0
     - 0
     - not read
     - release_1_5_base.rst
   * - ``top-r15-b1`` to ``top-r15-b3``
     - before c3fa0cf
     - jdec (1.5 base)
     - placement; 56, 63 and 41 clusters as the grid rule changed; b3 final on the 1.3 top's fitted layer RC, +0.353 in the flow
     - +0.353 in the flow
     - 0
     - +0.113 (fast) in the flow
     - 0
     - 0
     - not read
     - release_1_5_base.rst
   * - ``top-r15-b4``, ``top-r15-b5``
     - before 3883806
     - jdec (1.5 base)
     - clock tree and global route stopped: bank lead 0.797 ns and then 0.709 ns below the window on the top's own fitted layer RC
     - not reached
     - not reached
     - not reached
     - not read
     - not run
     - not read
     - release_1_5_base.rst
   * - ``top-r15-b6`` to ``top-r15-b8``
     - before 3883806
     - jdec (1.5 base)
     - final; flat shift hold -0.014 ns at ctrl_rst_n, then +0.001 ns at the AXI4-Lite inputs after the register-file clusters grew
     - +0.152 to +0.326 in the flow
     - 0
     - +0.113 (fast) in the flow
     - 0
     - 0
     - not read
     - release_1_5_base.rst
   * - ``lane-r15-b6``, ``lane-r15-s3``
     - 3883806
     - jdec_lane (1.5 base)
     - sign-off with --record, SIGNOFF PASS (30 checks), 14.27 mW, 0.0384%
     - +0.256
     - 0
     - +0.062 (fast)
     - 0
     - 0
     - 455,142 of cells
     - release_1_5_base.rst
   * - ``lane-r15-ir-mx``
     - 3883806
     - jdec_lane (1.5 base)
     - power and ir with the MX feed set: VDD 0.038417%, VSS 0.037333%, as with R0
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - release_1_5_base.rst
   * - ``top-r15-b9``, ``top-r15-s1``
     - 3883806
     - jdec (1.5 base)
     - sign-off with --record, SIGNOFF PASS (31 checks, the kit's extra DRC rules among them), 101.18 mW with its lanes, 0.811%
     - +0.294
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 651,016 of cells
     - release_1_5_base.rst
   * - ``top-r15-eco1``
     - before 6c3370d
     - jdec (1.5 revision)
     - metal-only ECO on an earlier base: 8 spare cells, frozen and equiv pass; multiplexers 120 and 280 um away, a new input net per cluster without a diode
     - +1.820 on the new paths
     - 0
     - +0.272 (fast) on the new paths
     - 0
     - 0
     - no cell changed
     - release_1_5_revision.rst
   * - ``top-r15-eco2``
     - 6c3370d
     - jdec (1.5 revision)
     - metal-only ECO on the final base: 7 spare cells, 35 nets routed; frozen (0 cells added, removed, resized or moved) and equiv pass
     - +1.936 on the new paths
     - 0
     - +0.222 (fast) on the new paths
     - 0
     - 0
     - no cell changed
     - release_1_5_revision.rst
   * - ``top-r15-metal-s1``
     - 13b9c2b
     - jdec (1.5 revision)
     - full sign-off with --record, SIGNOFF PASS (31 checks, the kit's extra DRC rules among them), frozen with no except, 35 nets rerouted, 101.18 mW with its lanes, 0.811%
     - +0.294
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 651,016 of cells
     - release_1_5_revision.rst
   * - ``lane-r15-r1``
     - 9776e77
     - jdec_lane (1.5 base)
     - release sign-off from a fresh clone, SIGNOFF PASS (31 checks), 14.27 mW, 0.038%; files identical to ``lane-r15-s3``'s
     - +0.256
     - 0
     - +0.062 (shift, fast)
     - 0
     - 0
     - 455,142 of cells
     - release_1_5.rst
   * - ``top-r15-r1``
     - 9776e77
     - jdec (1.5 base)
     - release sign-off from a fresh clone, SIGNOFF PASS (32 checks), 101.18 mW with its lanes, 0.811%; files identical to ``top-r15-s1``'s
     - +0.294
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 651,016 of cells
     - release_1_5.rst
   * - ``top-r15-metal-r1``
     - 9776e77
     - jdec (1.5 revision)
     - release sign-off from a fresh clone, SIGNOFF PASS (32 checks), frozen with no except, 35 nets rerouted; files identical to ``top-r15-metal-s1``'s
     - +0.294
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 651,016 of cells
     - release_1_5.rst
   * - ``drc-r15-lane``, ``drc-r15-top``, ``drc-r15-metal``
     - 9776e77
     - the three 1.5 layouts
     - the kit's extra DRC rules in the release clone (``make r15-drc-extra``)
     - 
     - 
     - 
     - 
     - 0, 0, 0 (862 rules each)
     - 
     - release_1_5.rst
   * - ``lane-r16-eco1``
     - ccb1c10
     - jdec_lane (1.6, full block)
     - metal-only ECO on the 1.5 base lane: rounds 1 and 2 passed over ``spare10_mux`` and ``spare11_mux`` (pins closed by held Metal2), round 3 ``spare09_mux``; 6 nets routed, frozen and equiv pass
     - +1.857 on the new path
     - 0
     - +0.536 (fast) on the new path
     - 0
     - 0
     - no cell changed
     - release_1_6.rst
   * - ``lane-mono-r16-eco1``
     - before ccb1c10
     - jdec_lane_mono (1.6)
     - functional ECO on the 1.4 lane: 83 cone cells added, 2 removed, 121 nets routed
     - +0.317 (flow)
     - 0
     - +0.110 (flow, fast)
     - 0
     - 0
     - 385,645 to 386,267 of cells
     - release_1_6.rst
   * - ``lane-mono-r16-s1``
     - before ccb1c10
     - jdec_lane_mono (1.6)
     - sign-off with --record, stopped by hand after electrical failed: fanout 11 and 10 over the limit of 8 on three nets that the cone loaded
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_6.rst
   * - ``lane-mono-r16-eco2``
     - ccb1c10
     - jdec_lane_mono (1.6)
     - the ECO with a design-rule repair on extracted wires: 3 buffers added, 4 sized up, 14 nets routed
     - +0.317 (flow)
     - 0
     - +0.110 (flow, fast)
     - 0
     - 0
     - 386,297 of cells
     - release_1_6.rst
   * - ``lane-r16-s1``
     - ccb1c10
     - jdec_lane (1.6, full block)
     - sign-off with --record, SIGNOFF PASS (30 checks, the kit's extra DRC rules among them), 14.28 mW, 0.038%
     - +0.256
     - 0
     - +0.063 (shift, fast)
     - 0
     - 0
     - 455,142 of cells
     - release_1_6.rst
   * - ``lane-mono-r16-s2``
     - ccb1c10
     - jdec_lane_mono (1.6)
     - sign-off with --record, SIGNOFF PASS (30 checks, extra DRC rules included), frozen with 2 removed cells excepted, 13.06 mW, 0.035%
     - +0.357
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 386,297 of cells
     - release_1_6.rst
   * - ``top-r16-s1``
     - ccb1c10
     - jdec (1.6, full block)
     - sign-off with --record on the 1.6 lane, SIGNOFF PASS (30 checks, extra DRC rules included), 101.19 mW with its lanes, 0.811%
     - +0.294
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 651,016 of cells
     - release_1_6.rst
   * - ``top-mono-r16-s1``
     - ccb1c10
     - jdec_mono (1.6)
     - sign-off with --record on the 1.6 lane, SIGNOFF PASS (30 checks, extra DRC rules included), 95.46 mW with its lanes, 0.775%
     - +0.249
     - 0
     - +0.154 (fast)
     - 0
     - 0
     - 658,052 of cells
     - release_1_6.rst
   * - ``lane-r16-r1``
     - cdeda95
     - jdec_lane (1.6, full block)
     - release sign-off from a fresh clone, SIGNOFF PASS (31 checks); files identical to ``lane-r16-s1``'s
     - +0.256
     - 0
     - +0.063 (shift, fast)
     - 0
     - 0
     - 455,142 of cells
     - release_1_6.rst
   * - ``lane-mono-r16-r1``
     - cdeda95
     - jdec_lane_mono (1.6)
     - release sign-off from a fresh clone, SIGNOFF PASS (31 checks); files identical to ``lane-mono-r16-s2``'s
     - +0.357
     - 0
     - +0.066 (fast)
     - 0
     - 0
     - 386,297 of cells
     - release_1_6.rst
   * - ``top-r16-r1``
     - 653acb7
     - jdec (1.6, full block)
     - release sign-off from a fresh clone, SIGNOFF PASS (31 checks); files identical to ``top-r16-s1``'s
     - +0.294
     - 0
     - +0.112 (fast)
     - 0
     - 0
     - 651,016 of cells
     - release_1_6.rst
   * - ``top-mono-r16-r1``
     - 653acb7
     - jdec_mono (1.6)
     - release sign-off from a fresh clone, SIGNOFF PASS (31 checks); files identical to ``top-mono-r16-s1``'s
     - +0.249
     - 0
     - +0.154 (fast)
     - 0
     - 0
     - 658,052 of cells
     - release_1_6.rst
   * - ``clean-c1``
     - af506e7
     - all eighteen configurations, 1.0 to 1.6
     - ``make -j2 signoff`` from an empty build folder, exit 0 in 283 minutes: eighteen release sign-off runs, SIGNOFF PASS, with the figures of ``signoff.csv``; 140 released files identical
     - per configuration in the record
     - 0
     - per configuration in the record
     - 0
     - 0
     - per configuration in the record
     - clean_build.rst
   * - ``clean-s1``
     - af506e7
     - all eighteen configurations, 1.0 to 1.6
     - ``make -j2 --shuffle=20261226 signoff`` from an empty build folder, stopped after 79 minutes in the fourth sign-off run: every layout made, three release sign-off runs SIGNOFF PASS; 140 released files identical
     - as ``clean-c1``, same files
     - as ``clean-c1``, same files
     - as ``clean-c1``, same files
     - as ``clean-c1``, same files
     - as ``clean-c1``, same files
     - as ``clean-c1``, same files
     - clean_build.rst
