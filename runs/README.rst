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
