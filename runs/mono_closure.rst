Release 1.4 closure: the top's write data into the banks, the lane feed sets and shift-mode hold
================================================================================================

These runs took the derivative from its first full pass (``runs/mono_build.rst``) to the databases of the release run. Both levels were first rebuilt from an empty build folder with the scripts of the first pass (``lane-mono-b4`` and ``top-mono-b3``, commit 074dce5). The lane came out byte-identical to the lane of the first pass and stayed so through every later commit, because no lane script changed in content that the lane reads.

Write data into the banks
-------------------------

The top's worst class in the first pass was the write data from a lane queue's head select into the banks. In ``top-mono-b3`` it read, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``top-mono-b3``, the kit's layer RC
     - ``top-mono-b7``, fitted layer RC
   * - clock tree
     - +1.134 ns
     - +1.226 ns
   * - global routes, before repair
     - +1.654 ns
     - +1.200 ns
   * - global routes, after repair and power recovery
     - +0.781 ns
     - +0.527 ns
   * - detailed routes, extracted
     - -0.131 ns, 7 of 304 endpoints
     - +0.769 ns
   * - final stage
     - +0.128 ns
     - +0.752 ns

The five worst paths of each stage were read net by net, on the global routes of ``5_1_grt`` with their estimate and on the detailed routes of ``5_2_route`` with the extraction of the fix stage. The paths start at a queue's ``count`` register near x = 1,290 um, select the head entry in cells placed around x = 1,500 um, and cross up to 900 um east along the bank rows to the pin edges of banks 1 and 3. Detailed routing made the 112 nets of these paths shorter, not longer: 20,565 um routed against 24,466 um of global routes (0.84). Their wire capacitance rose from 3,058 fF to 4,345 fF (1.42), and on the worst nets by two to four times (``runs/excerpts/mono_layer_rc.txt``):

.. code-block:: text

   net        driver          wire fF, slow corner   length um         Metal1/Metal3/Metal5 um
                              global  extracted      global  routed    global          routed
   net5299    sg13g2_inv_1      109.8     271.2         994     973     14/  86/ 864     0/ 393/ 543
   _03277_    sg13g2_nand2_1     34.7     152.1         662     574    461/  79/   0    16/  15/ 474
   net4544    sg13g2_buf_1       77.0     143.2         734     678     29/   0/ 641     1/  26/ 625

The cause is the layer RC that the estimate uses, the kit's correlation figures, which give Metal1 no capacitance at all and Metal5 0.094 fF/um. A fit of the whole top's extraction (35,447 routed nets, 548.6 pF of wire, the sum within 0.1%) gives per um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's figure (updated kit)
     - Fitted to the top
   * - Metal1
     - 0.000 fF
     - 0.146 fF
   * - Metal2
     - 0.186 fF
     - 0.166 fF
   * - Metal3
     - 0.201 fF
     - 0.191 fF
   * - Metal4
     - 0.183 fF
     - 0.139 fF
   * - Metal5
     - 0.094 fF
     - 0.170 fF

Global routing puts much of the long nets on Metal5 and, for some, hundreds of um on Metal1, where the estimate counted almost nothing. Summed over the top's 2,095 nets longer than 300 um, the extraction gives 1.30 times the estimate on global routes. Repair on global routes and power recovery, which keeps 0.2 ns in hand, therefore left drive-1 cells on 700 to 1,000 um of wire, whose slews of 1.0 to 1.5 ns appeared only after detailed routing. The same sum for the lane is 0.93, so the lane keeps the kit's figures. The worst nets also run at about 0.25 fF/um against the top's 0.17 on Metal5, so they lie among denser neighbours than the average, which no layer figure covers.

The fix is at the estimate. ``flow/lib/layer_rc.tcl`` writes each routed net's lengths by layer and extracted wire capacitance, ``flow/lib/layer_rc_fit.py`` fits one capacitance a layer by least squares, and the derivative top reads the result, ``flow/jdec/mono_layer_rc.tcl``, in place of the kit's figures (``make mono-layer-rc`` fits it again). TopMetal1 fits 0.155 fF/um but has no resistance in the kit's file and is left as it was. Repair on global routes now sees these paths at +0.527 ns, detailed routing improves them, and the fix stage has nothing to do on this class. The RTL was not changed.

Knock-on effects
----------------

The heavier clock wires made the register tree about 0.22 ns later at the slow corner. The bank branch kept its seven delay stages, and the east banks' lead came out at 0.796 ns after the clock tree stage, below the 1.3 window's 0.8 ns (``top-mono-b4`` stopped there). The lead settles at 0.809 to 0.864 ns after routing. At that lead the bank outputs keep their margin into capture and hold into the banks keeps +0.17 ns, so the derivative's window opens at 0.75 ns.

The later control tree then cost hold in shift mode, where the inputs have the tester's zero budget. Sign-off's slack check on ``top-mono-b4`` (``top-mono-q1``) gave setup +0.470 ns and hold +0.042 ns, on ``s_axil_araddr[9]`` into its register at the fast corner in shift mode, and flat timing failed there by 0.023 ns. The route stage repairs shift-mode hold with the shift constraints read over ideal clocks, so it never saw these paths. The fix stage of the derivative top now repairs shift-mode hold on the extracted wires with propagated clocks, to a margin that the level sets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup
     - Flat hold, shift mode, fast corner
   * - ``top-mono-b3``
     - the first pass's scripts
     - +0.128 ns
     - +0.044 ns (first pass)
   * - ``top-mono-b4``
     - fitted layer RC, lead window from 0.75 ns
     - +0.440 ns
     - -0.023 ns, ``s_axil_araddr[9]``
   * - ``top-mono-b5``
     - shift-mode hold repaired on extracted wires to 0.1 ns
     - +0.440 ns
     - +0.008 ns (``top-mono-q2``: setup +0.470 ns, hold +0.072 ns)
   * - ``top-mono-b6``
     - to 0.15 ns
     - +0.447 ns
     - -0.006 ns, ``ctrl_rst_n`` behind its six hold buffers
   * - ``top-mono-b7``
     - eight reset pin hold buffers
     - +0.192 ns
     - +0.075 ns, every corner and mode passes

The flat reading of hold at the top's inputs was 0.064 ns worse than the top alone in ``top-mono-b5``, more than the 0.05 ns of 1.3, which is why the margin is 0.15 ns. In ``top-mono-b7`` the worst class became the bank outputs into capture, +0.192 ns in the flow, on a capture register that placement put about 900 um from its bank behind a drive-1 buffer. The same class read +0.440 ns in ``top-mono-b4`` to ``b6``, so its margin depends on where placement puts the capture registers. That is listed. The design area of the top rose from 5,955,380 to 5,991,945 um2 (0.6%) with the repair that the fitted wires call for.

Lane feed sets
--------------

The lanes of the north row are placed R0 and those of the south row MX, and the top's straps cross them at different heights. ``make mono-supply`` now writes both sets from the routed layouts, and the lane's configuration takes one by ``-D feed``. Both were run with ``--only power,ir``, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - Points (VDD, VSS)
     - VDD
     - VSS
   * - ``lane-mono-ir-r0``
     - R0, north row
     - 247, 260
     - 0.0305%, 0.366 mV
     - 0.034917%, 0.419 mV
   * - ``lane-mono-ir-mx``
     - MX, south row
     - 247, 260
     - 0.0305%, 0.366 mV
     - 0.035%, 0.420 mV
   * - ``lane-r13-ir-r0``
     - R0, 1.3 lane
     - 280, 273
     - 0.03%, 0.36 mV
     - 0.040833%, 0.490 mV
   * - ``lane-r13-ir-mx``
     - MX, 1.3 lane
     - 280, 294
     - 0.03%, 0.36 mV
     - 0.04075%, 0.489 mV

The derivative's lane is signed off with the MX set, which gives the larger drop. The 1.3 lane was signed off in its release run with the MX set only, and its configuration said that both sets had been run and MX gave the larger drop. The R0 set gives 0.001 mV more. The 1.3 configuration now generates both sets (``make r13-supply``, which reproduces the MX set of the release exactly) and takes R0. The 1.3 release sign-off was not run again for it. The 1.2 lane's configuration carried the same statement, and no R0 run of the 1.2 lane was on record. Both sets have since been run on it (Release 1.2, section Lane feed sets).

Not run
-------

The layer fit was made once, on ``top-mono-b3``. A fit to a top routed on the fitted figures was not made. The lane's layer figures were not fitted, because its long nets are not underestimated.
