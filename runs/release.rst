Release rebuild
===============

Runs ``lane-r1``, ``top-r1``, ``lane-eco-r1`` and ``top-eco-r1``, the release sign-off of commit e89272a. The commit was cloned into a new folder with an empty build folder and rebuilt with ``make -j2 signoff THREADS=8``, then ``make handoff THREADS=8``. The sign-off runs used ``--release``, with ``signoff/pending`` empty, and the clone lay beside the locked limits, so the ``lock`` check compared them. The closing lines are in ``excerpts/release_rebuild.txt``, and each level's report lines in ``excerpts/release_lane_r1.txt``, ``release_top_r1.txt``, ``release_lane_eco_r1.txt`` and ``release_top_eco_r1.txt``.

What was built and run
----------------------

``make signoff`` synthesized both levels, took them through floorplan, placement, clock tree, routing and the final stage to GDS, wrote the lane's views, ran the kit update and the ECO of both levels, and then the four release sign-off runs and the own checks on all four final databases. It took 40 minutes 49 seconds. The sign-off runs go one at a time, for their memory, while the ECO's layout and the own checks run beside them.

.. code-block:: text

    SIGNOFF PASS jdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jdec: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS jdec_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jdec_eco: 32 passed; not applicable: rebuilt, faults

Every own check passed: flat timing at three corners and two modes for each version, the floorplan, hold-buffer, pin, layer and chain targets, scan shift through every chain, the four-state check on RTL and netlists, and the workload on the routed netlists (ratio 1.057 for both versions). ``make handoff`` then wrote the views of both versions and read each one back in 23 seconds.

The first attempt stopped within a second, because under ``-j2`` the layout viewer's technology file of the ECO lane was written before its folder existed. Its rule now makes the folder (commit e89272a).

Against the databases measured before
-------------------------------------

The rebuild gave the same files as the databases of the earlier runs ``lane-s7``, ``top-s8``, ``lane-e5`` and ``top-e4`` (commit 6a5985a, rebuilt identically at a1e7018). Byte by byte, the routed DEF, netlist, parasitics of each corner and GDS of all four levels, and the LEF and three timing views of both lanes, are equal (32 files), and so are the layout pictures. Every figure of the four reports lies within the record of ``signoff.csv`` (``record`` passed at each level).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Cell area (um2)
     - Power (mW)
     - Static drop
   * - lane, frozen
     - +0.801
     - +0.065
     - 419,939
     - 22.55
     - 0.040%
   * - top, frozen
     - +0.267
     - +0.074
     - 564,235
     - 143.8
     - 0.964%
   * - lane, ECO
     - +1.060
     - +0.064
     - 429,826
     - 22.80
     - 0.036%
   * - top, ECO
     - +0.284
     - +0.096
     - 594,909
     - 145.5
     - 0.986%

Hand-off read-back
------------------

The read-back's slacks are taken on the hand-off parasitics, which the flow extracted, so they differ a little from sign-off's own extraction (lane +0.765 ns against +0.801 ns, ECO top +0.199 ns against +0.284 ns at the slow corner). The lane's abstract has 202 signal pins, every one with antenna figures, and both GDS files place their memories and, at the top, four lanes.

Not run
-------

- A release of over 10,000 cells leaves out the kit's extra DRC rules. They passed on the same GDS files in ``lane-s7``, ``top-s8``, ``lane-e5`` and ``top-e4``, which ran without ``--release``.
- The kit's density rules, because neither level carries metal fill. Fill is left to the chip's assembly.
- The mutant draw leaves five survivors, which ``tb/README.rst`` explains.
