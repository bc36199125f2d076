Every release from an empty build folder
========================================

Run ``clean-c1``: commit af506e7 was cloned afresh, with an empty build folder (a link to a new cache folder) beside the locked limits, and built with the command that the README gives, the thread count at its pinned default of 8:

.. code-block:: sh

   make -j2 signoff

Nothing was left out by ``-o``. Make synthesized, placed and routed every version of both products from the RTL, made the kit update, the ECOs, the metal-only revisions and the 1.6 lanes, and ran the eighteen release sign-off runs one at a time, each top after its lane, with the own checks, power breakdowns, benches, seeded faults, mask lists, the stricter antenna deck, the kit's extra DRC rules on the three 1.5 layouts and the comparison of the released files beside them. It exited 0 after 283 minutes (16,963 s) on a machine of 15 cores and 48 GB, where the largest process held 9.7 GB. The closing lines are in ``excerpts/clean_build.txt``.

Sign-off
--------

``signoff run --release``, ``signoff/pending`` empty. Each run's figures equal the row of ``signoff.csv`` for its configuration, and the 140 released files (``released_files.sha256``) came out identical to the release builds. Slack is the sign-off's figure, the worst over the corners and modes that it times; power is at the typical corner on the workload.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Setup slack (ns)
     - Hold slack (ns)
     - Power (mW)
     - Cell area (um2)
     - Report written (UTC)
   * - ``jdec_lane``
     - SIGNOFF PASS
     - 30
     - +0.801
     - +0.065
     - 22.55
     - 419,939
     - 09:31
   * - ``jdec``
     - SIGNOFF PASS
     - 31
     - +0.267
     - +0.074
     - 143.78
     - 564,235
     - 10:02
   * - ``jdec_lane_eco``
     - SIGNOFF PASS
     - 31
     - +1.060
     - +0.064
     - 22.80
     - 429,826
     - 10:12
   * - ``jdec_eco``
     - SIGNOFF PASS
     - 32
     - +0.284
     - +0.096
     - 145.51
     - 594,909
     - 10:30
   * - ``jdec_r11``
     - SIGNOFF PASS
     - 32
     - +0.215
     - +0.117
     - 146.01
     - 605,828
     - 10:49
   * - ``jdec_lane_r12``
     - SIGNOFF PASS
     - 31
     - +0.952
     - +0.060
     - 12.87
     - 441,665
     - 10:58
   * - ``jdec_r12``
     - SIGNOFF PASS
     - 32
     - +0.188
     - +0.108
     - 92.57
     - 616,936
     - 11:24
   * - ``jdec_lane_r13``
     - SIGNOFF PASS
     - 31
     - +0.323
     - +0.059
     - 14.03
     - 443,554
     - 11:33
   * - ``jdec_r13``
     - SIGNOFF PASS
     - 32
     - +0.134
     - +0.113
     - 100.04
     - 632,738
     - 11:50
   * - ``jdec_lane_mono``
     - SIGNOFF PASS
     - 30
     - +0.419
     - +0.068
     - 13.04
     - 385,645
     - 11:59
   * - ``jdec_mono``
     - SIGNOFF PASS
     - 31
     - +0.249
     - +0.154
     - 95.39
     - 658,052
     - 12:12
   * - ``jdec_lane_r15``
     - SIGNOFF PASS
     - 31
     - +0.256
     - +0.062
     - 14.27
     - 455,142
     - 12:20
   * - ``jdec_r15``
     - SIGNOFF PASS
     - 32
     - +0.294
     - +0.112
     - 101.18
     - 651,016
     - 12:37
   * - ``jdec_r15_metal``
     - SIGNOFF PASS
     - 32
     - +0.294
     - +0.112
     - 101.18
     - 651,016
     - 13:07
   * - ``jdec_lane_r16``
     - SIGNOFF PASS
     - 31
     - +0.256
     - +0.063
     - 14.28
     - 455,142
     - 13:22
   * - ``jdec_r16``
     - SIGNOFF PASS
     - 31
     - +0.294
     - +0.112
     - 101.19
     - 651,016
     - 13:41
   * - ``jdec_lane_mono_r16``
     - SIGNOFF PASS
     - 31
     - +0.357
     - +0.066
     - 13.06
     - 386,297
     - 13:52
   * - ``jdec_mono_r16``
     - SIGNOFF PASS
     - 31
     - +0.249
     - +0.154
     - 95.46
     - 658,052
     - 14:04

Make started at 09:22 (UTC). The first lane's report was written at 09:31 and the last top's at 14:04, and make ended at 14:05. A top waits for its lane and every sign-off run for the one before it. When the base lane's run had passed, the extra DRC rules of the 1.5 top and revision held both job slots from 12:38 to about 12:51, and the revision's sign-off waited for them.

Prerequisite order
------------------

A second clone of af506e7 (run ``clean-s1``) was built with make's order of prerequisites shuffled, ``make -j2 --shuffle=20261226 signoff``, to find a stage that reads a file which its rule does not name. It made every layout of the eighteen configurations, passed the 1.5 and 1.6 benches (19, 21 and 12 runs), the seeded faults (14 of 14 and 6 of 6), ``r16-before``, the strict antenna deck on the three 1.5 layouts and the release sign-off of ``jdec_lane``, ``jdec`` and ``jdec_lane_eco``, and its 140 released files were identical to the release builds. It was stopped after 79 minutes, during the fourth sign-off run (``jdec_eco``), to leave the cores to ``clean-c1``; its later sign-off runs and own checks did not run.
