Release 1.1 rebuild
===================

Runs ``lane-r2``, ``top-r2``, ``lane-eco-r2``, ``top-eco-r2`` and ``top-r11-r1``, the release sign-off of commit 41e4824. The commit was cloned into a new folder beside the locked limits, with an empty build folder, and rebuilt with ``make -j2 signoff THREADS=8``, then ``make handoff THREADS=8``. Every sign-off run used ``--release`` with ``signoff/pending`` empty, and the ``lock`` check compared the locked limits. The closing lines are in ``excerpts/release_1_1_rebuild.txt`` and the report lines of the 1.1 top in ``excerpts/release_top_r11_r1.txt``.

What was built and run
----------------------

``make signoff`` built release 1.0 (both levels, frozen and kit-update ECO) and release 1.1 (the functional ECO on the kit-update top) to GDS, ran the five release sign-off runs one at a time and the own checks on all five final databases. It took 63 minutes and exited 0.

.. code-block:: text

    SIGNOFF PASS jdec_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jdec: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS jdec_lane_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jdec_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS jdec_r11: 32 passed; not applicable: rebuilt, faults

Every own check passed on each version: flat timing at three corners and two modes, the floorplan, hold-buffer, pin, layer and chain targets, the banned cells and frozen macro places, the 1.1 ``[frozen]`` list against the layout, scan shift through every chain, four-state on RTL and netlists, and the workload on the routed netlists (ratio 1.057 for every version). ``make handoff`` then wrote the views of the three versions, generated their SDCs and read every view back (1 minute 3 seconds, 15 views and layouts passing, every hand-off SDC within 0.0 ps of the project's constraints against a tolerance of 1 ps).

The first attempt stopped on a missing rule: the 1.1 top's GDS merge and technology file read the lane through a link that an empty build folder does not yet have, so make found no rule for them. The lane's views are now named through the link (commit 41e4824).

Release 1.0 against its release databases
-----------------------------------------

Byte by byte, the routed DEF, netlist, parasitics of each corner and GDS of all four 1.0 levels, and the LEF and three timing views of both lanes, equal the files of the release 1.0 rebuild (32 of 32). The lane runs now feed the supplies only at the crossings with the top's straps, and their static drop moved from 0.040% to 0.041% (frozen) and from 0.036% to 0.037% (ECO). Every other figure of the four 1.0 reports lies within the record of ``signoff.csv``.

The 1.1 top
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update top (``top-eco-r2``)
     - 1.1 top (``top-r11-r1``)
   * - setup slack, slow corner (ns)
     - +0.284
     - +0.215
   * - hold slack, fast corner (ns)
     - +0.096
     - +0.117
   * - scan shift setup, slow corner (ns)
     - +21.150
     - +21.092
   * - cell area (um2)
     - 594,909
     - 605,828
   * - power on the workload (mW)
     - 145.5
     - 146.0
   * - static drop, worst rail
     - 0.986%
     - 0.991%
   * - coverage, lines and branches
     - 98.7%, 96.9%
     - 98.7%, 97.0%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The frozen check found 1,313 cells added, 483 removed, 14 resized and 6 moved, and 2,891 nets routed again, and every removed and moved cell is on the configuration's list. The GDS of the 1.1 top is not byte-identical to the one of the working folder (``top-r11-p1``), while its DEF, netlist and parasitics are. An XOR of the two GDS files found no difference (``strmxor`` printed ``No differences found``, and was then stopped by its time-out of 25 minutes before it exited). The layout viewer names and orders the via cells that it makes from the DEF differently from one merge to the next, which changes the bytes and not the shapes. In this rebuild every 1.0 GDS came out byte-identical to release 1.0.

Not run
-------

A release run above 10,000 cells leaves out the kit's extra DRC rules. They were not run on the 1.1 GDS (``eco_1_1.rst``). The density rules were not run, because no level carries fill.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of the release commit, with an empty ``HOME``, first failed in the 1.1 function checks, because their configuration names the updated kit's Liberty files, which CI had not made. The CI recipe now makes the kit update first, and the run then passed: ``ci: 7 passed, 0 failed`` in 12 minutes 34 seconds, the bench, coverage and mutants of the lane, the 1.0 top and the 1.1 top among them.
