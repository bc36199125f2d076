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
