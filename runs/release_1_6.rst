Release 1.6: the SHORT rule taken into both products' lanes
===========================================================

The Huffman decoder reported ``CODE`` where an interval's data ends inside a code word and the bits left, padded with one bits, match no code: an empty interval, or bits left of ``1`` or ``11`` behind the last whole symbol. In cycle C the no-match took precedence over the window's over-run flag, which cycle B had taken after the no-match's shift of 16. ``eco/release_1_6.patch`` gives the over-run flag precedence in the two lines of ``code_error_c`` and ``short_error``, and the reference model raises ``SHORT`` for a no-match with fewer than 16 bits of data left. The runs below were made in the working build with ``THREADS=8``.

Bench
-----

``huff_short`` plays nine model-written cases (``tests/r16/README.rst``). On the sources without the RTL patch both products stop at the first case:

::

    huff_short on the unmended full sources: BENCH FAIL: 0x040 reads 0x00000001, expected 0x00000002 (mask 0x0000003f) (test huff_short, case r16_empty_first, ...
    huff_short on the unmended mono sources: BENCH FAIL: 0x040 reads 0x00000001, expected 0x00000002 (mask 0x0000003f) (test huff_short, case r16_empty_first, ...
    r16 before: 2 of 2 unmended copies failed as expected

With the patch, ``make r16-bench`` passed 21 of 21 runs and ``make r16-mono-bench`` 12 of 12, and ``make r16-faults`` caught 6 of 6 faults. The derivative's ``mono_function`` then failed on its two scans of ``ri1`` with invalid tables, which read ``SHORT`` where the 1.4 bench expects ``CODE``: each interval of ``ri1`` holds one byte, so the no-match reaches past the data. The rule makes that ``SHORT``, and the 1.6 bench patch expects it there.

Full block: metal-only revision of the 1.5 base lane (``lane-r16-eco1``)
------------------------------------------------------------------------

``make r16-lane`` runs the 1.5 metal-only stage with the lane as its block. Two changes to the planners came first. The metal planner compared under the top's module name, and now takes the new netlist's. Both planners took only the reorder banks' read data as box outputs, and now take every memory's. The equivalence check found one changed endpoint, the data input of ``u_huff_decoder.dec_short``.

.. list-table::
   :header-rows: 1

   * - Round
     - Patch
     - Router
   * - 1
     - ``spare10_mux`` at ``_32363_/A``
     - 1 violation at the multiplexer's pin, closed by held Metal2; passed over
   * - 2
     - ``spare11_mux``
     - 2 violations, at the multiplexer and two diodes; passed over
   * - 3
     - ``spare09_mux``, 306 um from the gate
     - 0 violations

The patch is the same in every round: input A of the NOR3 ``_32363_`` takes 0 while ``u_huff_decoder.short_code_c`` is set, and ``_04612_`` otherwise, which the plan proved before use. Seven pins were connected, six nets routed (three of them tie nets) and no clock net touched, and the cluster's three diodes went onto the three input nets. The new path keeps +1.857 ns of setup (slow) and +0.536 ns of hold (fast). ``signoff run signoff/jdec_lane_r16.toml --only frozen,equiv`` passed, and the full run:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS jdec_lane_r16: 30 passed; not applicable: rebuilt, levels, faults, record

Derivative: functional ECO on the 1.4 lane (``lane-mono-r16-eco1``, ``lane-mono-r16-eco2``)
--------------------------------------------------------------------------------------------

The 1.4 lane has no spare cells, so ``make r16-mono-lane`` runs the 1.1 functional ECO on it. The planner first stopped on the clock tree's copies of clock gates (``59 endpoints of the start are gone``), which the 1.1 top did not have. It now pairs a copy with its original and passes the copies to the equivalence check as cloned gates. It then stopped on a memory's read data without a driver, fixed by the box outputs above.

The first ECO copied the 83-cell cone of ``dec_short``, removed two dead gates and routed 121 nets without a violation, and its flow timing equalled the start's. Its sign-off (``lane-mono-r16-s1``) failed one check:

::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 3 pins over; worst u_huff_decoder.zigzag[2]$_DFFE_PN0P_/Q 11 (at most 8), fanout4589/X 10 (at most 8)

The cone reads ``zigzag`` and two buffered nets, which then drive 9 to 11 loads. The fix stage of the 1.1 ECO repairs the design rules and then setup and hold with a margin of 0.1 ns over the whole block. The start met timing with room, and a hold margin of 0.1 ns would have buffered paths that the ECO did not touch, so the stage now takes ``ECO_REPAIR = design`` for the design rules alone. It added three buffers, sized up four and routed 14 nets, and the lane's final stage starts from it (``flow/lib/finish_fix.tcl``). The second sign-off passed (``lane-mono-r16-s2``):

::

    PASS  electrical   19 of 19 items passed
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 2 changes
    SIGNOFF PASS jdec_lane_mono_r16: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 lane (``lane-mono-r1``)
     - 1.6 lane (``lane-mono-r16-s2``)
   * - setup, slow (ns)
     - +0.419
     - +0.357, cycle A into the table RAM
   * - hold (ns)
     - +0.068
     - +0.066
   * - cells, cell area (um2)
     - 22,297, 385,645
     - 22,381, 386,297
   * - power (mW)
     - 13.04
     - 13.06
   * - static drop
     - 0.035%
     - 0.035%

The new lane's LEF differed from 1.4's in one antenna figure, the via ratio of ``scan_in[1]`` (0.80 to 0.60), because repair had routed the lane's wiring to it again. The tops' update first required every line to match and stopped there. It now requires the outline, pins and obstructions to match and reports the antenna lines that differ.

Tops (``top-r16-s1``, ``top-mono-r16-s1``)
------------------------------------------

Each top's DEF is its release's file, taken over unchanged, so a ``[frozen]`` table against it stopped sign-off with ``frozen.start is the final layout itself`` and was left out. The GDS merges the new lane, and sign-off reads the lane's new views and its report.

::

    SIGNOFF PASS jdec_r16: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS jdec_mono_r16: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 revision (``top-r15-metal-r1``)
     - ``top-r16-s1``
     - 1.4 top (``top-mono-r2``)
     - ``top-mono-r16-s1``
   * - setup, slow (ns)
     - +0.294
     - +0.294
     - +0.249
     - +0.249
   * - hold (ns)
     - +0.112
     - +0.112
     - +0.154
     - +0.154
   * - power with the lanes (mW)
     - 101.18
     - 101.19
     - 95.39
     - 95.46
   * - static drop
     - 0.811%
     - 0.811%
     - 0.775%
     - 0.775%
   * - coverage, lines and branches
     - 98.9%, 97.0%
     - 98.9%, 97.0%
     - 98.8%, 96.9%
     - 98.8%, 96.9%
   * - mutants, drawn and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The survivors are 11, 18 and 90, those of 1.3. Flat timing of the full block with its 1.6 lane keeps +0.186 ns of setup and +0.057 ns of shift hold at the fast corner, the figures of the 1.5 revision.

Release build (``lane-r16-r1``, ``top-r16-r1``, ``lane-mono-r16-r1``, ``top-mono-r16-r1``)
------------------------------------------------------------------------------------------

Commit 5b66f1a was cloned afresh into an empty build folder beside the locked limits and every release built there with ``THREADS=8``. Releases 1.0 to 1.5 came out byte-identical to their release sums (108 files), and the four 1.6 layouts to the working build's signed-off files (32 of 32). The clone was brought to cdeda95 for the recorded rows, and the four ``--release`` runs, the lanes side by side and then the tops, passed (``runs/excerpts/release_1_6_rebuild.txt``):

::

    SIGNOFF PASS jdec_lane_r16: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jdec_r16: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS jdec_lane_mono_r16: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS jdec_mono_r16: 31 passed; not applicable: frozen, rebuilt, faults

Two recipes failed in the clone and were mended. The derivative's run on its routed netlists was given as ``+test= huff_short``, the blank of a continued make line, which the simulator read as a file (653acb7). The derivative's hand-off read its lane's GDS with the macro list ``' RM_IHPSG13_2P_512x32_c2_bm_bist'`` for the same reason, after every view had passed (916b52a). Both passed after the mend. The own checks, the 1.6 runs, the faults, the masks, the stricter antenna deck, the power groups and the hand-off then passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Full block
     - Derivative
   * - flat timing, setup and shift hold (fast)
     - +0.186 ns, +0.057 ns
     - +0.192 ns, +0.076 ns
   * - stricter antenna deck, lane and top (limit 200)
     - 0 markers, 196.8 and 198.2
     - 0 markers, 194.8 and 199.2
   * - scan shift
     - 8 and 9 chains
     - 8 and 9 chains
   * - throughput ratio, 1.6 runs on the routed netlists
     - 1.057, r16_function passes
     - 1.057, huff_short passes
   * - hand-off read-back
     - 4 views, 2 GDS and the top's abstract pass
     - 4 views and 2 GDS pass

The 32 files of the 1.6 layouts then joined the released sums (4255ffa), and ``make released-check`` in the clone found all 140 identical. CI passed from a fresh clone of 653acb7 with an empty ``HOME``, 7 of 7 in 2,071 s, with the release runs beside it.

Not run or open
---------------

- The release runs leave out the kit's extra DRC rules above 10,000 cells. They ran in the recorded runs of the working build on the same GDS, with no marker at any of the four levels. The density rules were not run, because no level carries fill.
- The derivative top's highest ratio under the stricter antenna deck is 199.2, on a net of the 1.4 top's spine that 1.6 does not touch. The 1.4 top had not been run under this deck before.
- ``make signoff`` and ``make handoff`` were not run whole in the clone. The clone ran the 1.6 targets that they hold, and the earlier releases' sign-offs were left out because their files equal the sums of their release builds.
- CI took 34.5 minutes, over the aim of 20, with the release runs on the same cores.
