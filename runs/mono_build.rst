Release 1.4 build: the monochrome derivative
============================================

Both levels of the derivative were built from synthesis on the updated kit at 8.0 ns with ``make mono-lane mono-top THREADS=8``, the lane first, in outlines derived from the first synthesis (specification, section Release 1.4). The RTL is ``eco/release_1_4.patch`` on the 1.3 sources (commit 4e1042d), the scripts those of a6237a4. The flow later took the module names from one suffix (2f463a7), and a rebuild with those scripts gave byte-identical DEFs, netlists, GDS and lane views.

Lane
----

Synthesis gave 17,483 cells and 3,255 registers (1.3: 20,082 and 3,825). With scan flops the floorplan held 630,998 um2 of cells and memories, and the outline of 1,497.72 x 790.02 um puts them at 55.7% of the core. Placement (``lane-mono-p1``) met 8.0 ns with +0.641 ns, and ``flow/lib/lead_window.tcl`` read the memory paths there with the estimate's lead of 1.2 ns.

.. code-block:: text

   lead slow u_ivl_buf.u_macro: hold into 54 inputs worst 0.579 ns, zero at a lead of 0.621 ns, pins short at 0.9 1.0 1.05 1.1 1.15 1.2 1.3 ns: 0 0 0 0 0 0 0
   lead slow u_table_ram.u_macro: setup into the inputs worst 0.641 ns, zero at a lead of 1.841 ns
   lead slow u_table_ram.u_macro: setup from the outputs worst 0.992 ns, zero at a lead of 0.208 ns
   lead window: hold needs 0.621 ns, the memory outputs 0.208 ns, the memory inputs allow 1.841 ns

The window is 0.65 to 1.80 ns. The first build (``lane-mono-b1``) kept the two lead buffers of 1.2 and led by 1.30 ns. Cycle B then had more than three times the margin of cycle A after routing, so the second build (``lane-mono-b2``) takes one buffer. Cycle B gave up 0.29 ns and cycle A did not gain: its worst path is the bit window's shift into the table RAM address, the one-cycle loop, whose launch register sits on the same tree that the buffer moves.

.. list-table::
   :header-rows: 1

   * - Class (lane, final, flow)
     - ``lane-mono-b1``, 2 buffers
     - ``lane-mono-b2``, 1 buffer
   * - memory lead (slow)
     - 1.297 to 1.301 ns
     - 1.156 to 1.160 ns
   * - table RAM into cycle B
     - +1.160 ns
     - +0.866 ns
   * - cycle A into the table RAM
     - +0.346 ns
     - +0.356 ns
   * - interval buffer outputs
     - +1.425 ns
     - +1.296 ns
   * - everything else
     - +0.521 ns
     - +0.382 ns
   * - hold, worst (fast)
     - +0.108 ns
     - +0.109 ns

The worst path of ``lane-mono-b2``:

.. code-block:: text

   stage 6_final: setup class 'cycle A into the table RAM' worst 0.356 ns, 0 of 75 endpoints failing, from u_bit_window.pending_shift[4]$_DFF_PN0_/Q to u_table_ram.u_macro/A_ADDR[1]

Hold buffers are 0.50% of the lane's cell area (260 cells), none of them at a memory input, and global routing ended without overflow.

Top
---

Synthesis against the lane's views gave 26,801 cells and 5,373 registers (1.3: 26,302 and 5,373). The top's outline follows the lane's: 3,066.48 x 2,305.8 um, 1.330:1. The top's flow is that of 1.3 (bank lead target 0.9 ns, three buffers at each reset bypass). The write data through a lane queue's head select into the banks, the 1.3 top's worst path, was followed through the stages of ``top-mono-b1``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Arbitration into the banks
     - Top, worst
   * - placement
     - +1.001 ns
     - +0.612 ns
   * - clock tree
     - +0.789 ns
     - +0.494 ns
   * - detailed routing, before the fix stage
     - -0.741 ns, 12 of 304 endpoints
     - -0.741 ns
   * - final, after the fix on extracted wires
     - +0.133 ns
     - +0.133 ns

The banks lead the top's registers by 0.929 to 0.969 ns in the final database. Hold buffers are 2.36% of the top's cell area (1,989 cells), and detailed routing left no violation.

Sign-off
--------

The lane's first sign-off run (``lane-mono-s1``, on the databases above with the eight locked runs that the derivative can play) passed 28 checks and failed two. Mutants caught 24 of 30 in the lane's logic. Five of the six survivors lay in the derivative's own table logic (a present bit stuck at 0, the invalidation's constant, the write table's low bit, a component register address bit) or in the Huffman decode that only runs of the derivative reach, and ``record`` had no row.

.. code-block:: text

   SIGNOFF FAIL jdec_lane_mono (not signed off): 28 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, faults
   figures: ... synth_cells=17480 die_area_um2=1.1832e+06 ... cell_area_um2=3.8565e+05 ... power_mw=13.039 period_ns=8 setup_slack_ns=0.39082 hold_slack_ns=0.068204

With the derivative's seven runs added to the bench (``lane-mono-s2``, 7ce754f, with ``--record``), mutants passed and the figures were written to ``signoff.csv``, but the design check refused the bench: 15 runs against the command's 12, and the trace file that one run writes.

.. code-block:: text

   fail bench/runs: 15 runs (at most 12)
   fail bench/writes: 1 places where the bench writes a file: .../build/mono/src/tb/jdec_tb.sv:332 $fopen
   SIGNOFF FAIL jdec_lane_mono (not signed off): 28 passed; failed: design; not applicable: frozen, rebuilt, levels, faults, record

The top's first runs (``top-mono-s1``, stopped at the bench change, and ``top-mono-s2``, with the 15-run bench, stopped in DRC) showed the same refusal, and the mutation check caught 25 of 30 at the top, against 85% required. Three survivors are those of 1.3 (11, 18 and 90). The new ones are the EOB compare of a predecode stuck, the table RAM's enable held at 1 and the invalidation's mode term inverted, each drawn in one lane.

The hand-off read-back then found the lane abstract without an antenna figure on ``core_rst_n``. Repair on global routes had put a buffer on that port's net after the route stage placed the port diodes, and the diode went with the buffer's loads. The route stage now puts every port diode back on its pin's net after repair (c1bcb1f). In 1.0 to 1.3 none had moved (``route: 0 port diodes back on their pins' nets`` at all twelve routed levels), and their 70 released files still match the sums of the 1.3 release build. The lane was routed again (``lane-mono-b3``, +0.380 ns in the flow) and the top built again on its views (``top-mono-b2``, +0.110 ns in the flow, the arbitration into the banks again the worst class).

The bench then took its final form (a30b870): the five checking runs play as one, ``mono_function``, 11 runs in all, and the port trace moved to a bench of its own. The lane's sign-off on the rebuilt lane (``lane-mono-s3``, ``--record``) passed every check.

.. code-block:: text

   SIGNOFF PASS jdec_lane_mono: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=17480 die_area_um2=1.1832e+06 core_area_um2=1.1319e+06 cell_area_um2=3.8565e+05 ... power_mw=13.044 period_ns=8 setup_slack_ns=0.41949 hold_slack_ns=0.068342

The mutation check's survivors there are the three that the 1.3 lane also leaves, or their kind: ``dc_c`` loading while ``phase_b`` is low, ``dec_short`` never reset, and ``out_error`` of the lane drain never reset, which is loaded in every cycle from ``read_error`` (reset) and read only with ``out_valid`` (reset).

The top's sign-off on the rebuilt databases (``top-mono-s3``, ``--record``, with the kit's extra DRC rules) passed every check but the mutation check, which caught 25 of 30 again with the same survivors. Sign-off's setup is +0.089 ns on the arbitration into the banks, 0.021 ns below the flow's figure, as in 1.3 where the flow's extraction also read about 2% more capacitance.

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL jdec_mono (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record
   figures: ... synth_cells=26793 die_area_um2=7.0707e+06 core_area_um2=6.8291e+06 cell_area_um2=6.3029e+05 ... power_mw=94.963 period_ns=8 setup_slack_ns=0.088874 hold_slack_ns=0.11721 ... throughput_ratio=1.0574

The static drop is 0.766% at the top (VDD, in the spine beside the banks) and 0.035% in the lane. At 125 MHz the top draws 94.96 mW with its lanes against 100.04 mW for 1.3, and 42.79 mW of its own (clock pins 12.01 mW, memories 18.20 mW); a lane draws 13.04 mW (clock tree 2.91 mW, register clock pins 4.69 mW, memories 2.69 mW).

The bench then gained tests for the three new survivors (50c50d0): part ``mono_lanes`` puts EOB and ZRL in every byte position and sends arith8's intervals four times behind a held output, and ``mono_reload`` makes every lane decode after the arithmetic scan. The function groups then passed at both levels (``lane-mono-f4``: 29 of 30 drawn and 18 of 20 control mutants; ``top-mono-f4``: 28 of 30 and 19 of 20, whose survivors are those of 1.3), and full runs on the same databases (``lane-mono-s4``, ``top-mono-s4``) passed every check, ``record`` included.

.. code-block:: text

   SIGNOFF PASS jdec_lane_mono: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jdec_mono: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

``make own-checks-mono`` on the final databases: flat timing passes at all six corner and mode pairs (setup +0.110 ns in func at the slow corner, hold +0.044 ns in shift at the fast corner), the targets hold (0 faults; hold buffers 0.50% of the lane's cell area and 2.37% of the top's), SCAN PASS with 8 chains in the lane and 9 at the top, XPROP PASS on the RTL and netlists of both levels, THROUGHPUT PASS on the netlists with a ratio of 1.057, the derivative's benches, trace and locked-run outcomes, 19 of 19 seeded faults, and 17 unit proofs against 1.3. The first pass of the same checks, on the databases before the route fix, had given the same results with setup +0.133 ns and hold +0.051 ns flat. ``make handoff-mono`` wrote the views under the derivative's names and read them back: four ``views: PASS`` (each mode's hand-off SDC within 0.0 ps of the project's constraints at every corner) and two ``gds: PASS``.
