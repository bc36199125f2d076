Kit update
==========

The ECO runs on an updated kit, which is generated at build time from the installed PDK and platform files. Nothing of the kit is kept in the repository. The update marks ten cells do-not-use in every Liberty corner and adds 10% to the wire capacitance of Metal1 to Metal5, both in the extraction rules and in the layer RC. Resistance, vias, TopMetal1 and TopMetal2 are unchanged.

The generator is run as follows, with ``PDK_ROOT`` and ``FLOW_HOME`` taken from the environment (``/opt/pdk`` and ``/opt/orfs/flow`` when unset).

.. code-block:: sh

   tclsh eco/kit_update.tcl OUTDIR

It writes the following files and prints one line for each with its count. Nothing is written and the exit status is non-zero when an input is missing, a banned cell or its replacement is absent from a Liberty corner, or no capacitance was found to scale.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``banned_cells.txt``
     - the banned cells, one a line
   * - ``banned_twins.txt``
     - each banned cell and the cell that replaces it, one pair a line
   * - ``rcx_patterns_nom.rules``
     - the platform's extraction rules, with the coupling and fringe capacitance of every Metal1 to Metal5 table scaled by 1.1 (838 values), for the typical corner
   * - ``rcx_patterns_max.rules``
     - the same rules with every layer's capacitance then scaled by 1.12, for the slow corner (1,225 values)
   * - ``rcx_patterns_min.rules``
     - the same rules with every layer's capacitance then scaled by 0.88, for the fast corner (1,225 values)
   * - ``setRC.tcl``
     - the platform's layer RC, with the capacitance of Metal1 to Metal5 and of the signal and clock wire RC scaled by 1.1
   * - ``lib/sg13g2_stdcell_*.lib``
     - the slow, typical and fast corners (1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C), with ``dont_use : true`` in every banned cell

Sign-off times the frozen design's slow corner at maximum RC and its fast corner at minimum RC, which scale the nominal capacitance by 1.12 and 0.88. The three rule sets keep that spread about the updated nominal, so the ECO is timed at the same corners as the frozen design. The factors are kept in ``flow/lib/rc_corners.tcl``, which the flow reads too: its estimates and extractions take the same scale at each corner, for the frozen design on the platform's rules and for the ECO on ``rcx_patterns_nom.rules``.

In the extraction rules a capacitance table row holds spacing, coupling capacitance, fringe capacitance and resistance, and a table belongs to the metal named in its heading. The RESOVER tables hold resistance only and are copied unchanged. Extracted with the updated nominal rules, every net on Metal1 to Metal5 gains exactly 10%, and a net routed on TopMetal1 gains only what its lower pieces add. Note that the platform's layer RC gives Metal1 a placeholder capacitance of 1e-10 pF/um, so the estimate before routing sees no change on Metal1.

Every banned flop and four-input gate is replaced by its drive-2 twin, which has the same function and pins and is wider. The delay cells are replaced by ``sg13g2_buf_1``, because they only pad hold paths and the smallest buffer fits inside their footprint. Hold is then repaired with buffers.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Replacement
     - Width (um)
     - Replacement width (um)
     - Difference (um)
   * - ``sg13g2_dlygate4sd1_1``
     - ``sg13g2_buf_1``
     - 3.84
     - 1.92
     - -1.92
   * - ``sg13g2_dlygate4sd2_1``
     - ``sg13g2_buf_1``
     - 3.84
     - 1.92
     - -1.92
   * - ``sg13g2_dlygate4sd3_1``
     - ``sg13g2_buf_1``
     - 4.32
     - 1.92
     - -2.40
   * - ``sg13g2_dfrbp_1``
     - ``sg13g2_dfrbp_2``
     - 13.92
     - 14.40
     - +0.48
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_dfrbpq_2``
     - 12.96
     - 13.44
     - +0.48
   * - ``sg13g2_sdfrbp_1``
     - ``sg13g2_sdfrbp_2``
     - 18.24
     - 19.20
     - +0.96
   * - ``sg13g2_sdfrbpq_1``
     - ``sg13g2_sdfrbpq_2``
     - 16.80
     - 17.28
     - +0.48
   * - ``sg13g2_and4_1``
     - ``sg13g2_and4_2``
     - 3.84
     - 4.32
     - +0.48
   * - ``sg13g2_or4_1``
     - ``sg13g2_or4_2``
     - 3.84
     - 4.32
     - +0.48
   * - ``sg13g2_nor4_1``
     - ``sg13g2_nor4_2``
     - 2.88
     - 5.76
     - +2.88

All cells are 3.78 um tall. The banned cells and their replacements are kept in one dictionary in the generator.

Release 1.1 patch
=================

``release_1_1.patch`` holds every RTL and testbench change of release 1.1 (the error report registers). The build copies ``rtl/`` and ``tb/`` to ``build/r11/src`` and applies it there, so the released sources stay as they are, and the 1.1 design file (``designs/jdec_r11.json``) and synthesis read the copy.

.. code-block:: sh

   make r11-sources

The patch is a unified diff with ``a/`` and ``b/`` prefixes, applied with ``patch -p1``. It fails the build when a hunk does not apply.

Release 1.2 patch
=================

``release_1_2.patch`` holds the RTL changes of release 1.2 (the clock gates of the specification's Release 1.2 section) against the 1.1 sources. The build copies ``build/r11/src`` to ``build/r12/src``, applies it there and writes the file lists of both levels with the copy's paths, and the 1.2 design files (``designs/jdec_lane_r12.json``, ``designs/jdec_r12.json``) and synthesis read the copy. The testbench is the 1.1 bench, unchanged.

.. code-block:: sh

   make r12-sources

Release 1.3 patch
=================

``release_1_3.patch`` holds the RTL changes of the 125 MHz speed grade (the specification's Release 1.3 section) against the 1.2 sources. It changes only the reassembly (``jdec_reassembly.sv``), the lane queues (``jdec_word_queue.sv``) and the output buffer (``jdec_beat_buffer.sv``) of the top. The build copies ``build/r12/src`` to ``build/r13/src`` and applies it there, and the top's 1.3 design file (``designs/jdec_r13.json``) and synthesis read the copy. The 1.3 lane is synthesized from the 1.2 sources, which it does not change. The testbench is the 1.1 bench, unchanged.

.. code-block:: sh

   make r13-sources

Release 1.4 patches
===================

The monochrome derivative is a second product, not an ECO, but it is derived from the 1.3 sources in the same way. ``release_1_4.patch`` renames the lane and the top (``jdec_lane_mono.sv``, ``jdec_mono.sv``), adds the 256-word table RAM wrapper and changes the lane configuration, the Huffman decoder, the core register file and the AXI4-Lite register file (the specification's Release 1.4 section). ``release_1_4_bench.patch`` applies to the 1.1 bench and adds the derivative's runs (``tests/mono/README.rst``). The build copies ``build/r13/src`` to ``build/mono/src``, applies both patches there and writes the file lists ``jdec_lane_mono.f`` and ``jdec_mono.f``, which the derivative's design files and synthesis read. Synthesis follows the RTL's patch only, so a change to the bench's patch does not rebuild a layout.

.. code-block:: sh

   make mono-sources

Release 1.5 patches
===================

``release_1_5.patch`` holds the revision's RTL change against the 1.3 sources: ``EXTRA_MASK`` in the core register file, a ``core_clk`` register with its own load, its read as bit 4 of ``SCAN_MODE`` and its mask on the set term of ``STATUS.ERROR``, and ``VERSION`` 0x00010002 in the AXI4-Lite register file (the specification's Release 1.5 section). ``release_1_5_bench.patch`` applies to the 1.3 bench and adds the revision's runs (``tests/r15/README.rst``). The build copies ``build/r13/src`` to ``build/r15/src`` and applies both there. The base layout is built from the 1.3 netlists and reads neither patch; the revision's synthesis and its metal-only ECO read the patched sources.

.. code-block:: sh

   make r15-sources

The metal-only stage
====================

``make r15-metal`` takes the patched RTL into the base top's routed database by rewiring spare cells. The stage, its reports and how a later revision is made with it are described in ``release_1_5_note.rst``, the revision's ECO note, which the hand-off carries.

Release 1.6 patches
===================

``release_1_6.patch`` holds the mended ``SHORT`` rule of the lane's Huffman decoder (the specification's Release 1.6 section). It changes ``rtl/lane/jdec_huff_decoder.sv`` alone and applies both to the 1.5 revision's sources and to the derivative's. ``release_1_6_bench.patch`` applies to the 1.5 revision's bench and ``release_1_6_mono_bench.patch`` to the derivative's, and both add the run ``huff_short`` (``tests/r16/README.rst``). The build copies ``build/r15/src`` to ``build/r16/src`` and ``build/mono/src`` to ``build/r16/mono/src``, and applies the RTL patch and the product's bench patch to each.

.. code-block:: sh

   make r16-sources

The full block's lane takes the change through the metal-only stage of release 1.5 on the 1.5 base lane (``make r16-lane``), and the derivative's lane through the functional ECO of release 1.1 on the 1.4 lane (``make r16-mono-lane``). The cells, nets and masks of both are in ``release_1_6_note.rst``, the release's ECO note, which the hand-off carries.
