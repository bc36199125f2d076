Release 1.1 ECO
===============

Runs ``top-r11-s1`` to ``top-r11-s3``, ``top-r11-f1``, ``top-r11-rec`` and ``top-r11-p1`` take the error report registers onto the signed-off kit-update top (``build/eco/jdec``) as a functional ECO. Each is the flow of ``make r11-top`` followed by a sign-off of ``signoff/jdec_r11.toml``. The first three ran every check but the bench, mutants, DRC and LVS (``--only``). ``top-r11-f1`` ran every check, ``top-r11-rec`` wrote the figures to ``signoff.csv``, and ``top-r11-p1`` was the release run in the working folder, ahead of the release rebuild (``release_1_1.rst``).

The plan
--------

The patched RTL synthesizes to 24,731 cells with 5,156 registers, against 24,424 and 5,089 for release 1.0. The planner proved every endpoint of the new netlist against the start database with the solver. 108 registers change their data function, all in the control path of the register access: ``u_axil_regs`` (``r_data``, ``r_valid``, ``r_error``, ``b_valid``, ``b_error``, ``active``, ``active_write``), which decodes the new addresses and returns ``VERSION``, and ``u_bridge`` (``access_address``, ``access_wdata``, ``access_write``, ``pending``, ``request_toggle`` and 25 bits of ``rdata_held``), which carries the new core reads. The 67 new registers are the three report registers and their valid bits in ``u_core_regs`` and the error flop of the reassembly. Their cones hold 869 gates.

A first planner compared the endpoints on 1,024 random values only and found no changed register at all, because the new addresses are single points of a 10-bit decode that random values seldom hit. The solver now decides every endpoint that random values leave equal.

What failed and what changed
----------------------------

``top-r11-s1``: the first layout repaired setup and hold on placement estimates over the whole top. Those estimates read the reset tree's recovery paths 1.66 ns short, where the start's extraction meets them, so repair resized 2,306 start cells and took out 1,134 buffers. Repair now runs only on the routed ECO with extracted wires, and adds and sizes cells only (no buffer removal, no size-down, no cell moves, the clock tree untouched). The sign-off then stopped in its netlist reader:

.. code-block:: text

    ERROR: Cannot add cell `\eco11_clock_leaf_0' because a signal with the same name was already created

and ``parasitics``, ``electrical`` and ``port_buffers`` failed. The new leaf buffers and their nets shared names, 67 ``SCE`` pins hung on the unbuffered ``scan_en`` port net (slew 2.565 ns against 2.507 ns), and the error flop read ``m_axis_tready`` ahead of its port buffer. The planner now names leaf nets apart, sees through port buffers and inverter pairs, prefers a copy of a start net that feeds logic and is not a port, and gives no copy more than 8 new loads.

``top-r11-s2``: ``equiv``, ``rtl``, ``electrical`` and ``slack`` passed. ``parasitics`` still failed on 201 nets, ``power`` could not map the parasitics (``net u_core_regs.error_blocks\[9\]$_DFFE_PN0P_ not found``), and ``frozen`` listed 489 changes. The database keeps a flattened hierarchical name with escaped brackets, and the new registers had been created with plain ones, so every net at a new register looked open to the extraction. The planner now writes the database's form. The 483 removed gates of the old cones and the 6 moved cells are listed under ``except`` in ``signoff/jdec_r11.toml``, written from the layout by ``make r11-except`` and checked against it by ``make r11-except-check``, which was seen to fail on the list with one name taken out.

``top-r11-s3``: every check that ran passed (22).

.. code-block:: text

    SIGNOFF PARTIAL jdec_r11 (not signed off): 22 passed; not run: design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

The frozen check's figures: 1,313 cells added, 483 removed, 14 resized, 6 moved, 2,891 nets routed again.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update top (``top-eco-r1``)
     - 1.1 top (``top-r11-s3``)
   * - setup slack, slow (ns)
     - +0.284
     - +0.215
   * - hold slack, fast (ns)
     - +0.096
     - +0.117
   * - cell area (um2)
     - 594,909
     - 605,828
   * - hold buffers (``make own-checks-r11``)
     - 3.53%
     - 3.89%

The worst setup path of the 1.1 top runs from ``m_axis_tready`` into the output beat buffer, whose port net the new error flop also loads.

``top-r11-f1``: every check that finished passed but LVS, which found no passing sign-off of the lane on the lane's GDS as it then stood. The working folder had merged the ECO lane's GDS again, with the same shapes (an XOR of the two found no difference) but the via cells named and ordered differently, so the lane's earlier report no longer matched it. A release run of ``jdec_lane_eco`` on that GDS passed, and LVS then passed at the top in ``top-r11-p1``. The run was stopped after 30 minutes in the kit's extra DRC rules, to make room for the release runs, so those rules were not run on the 1.1 GDS. A release run cannot record, so ``top-r11-rec`` ran the checks that give the main figures with ``--record``.

``top-r11-p1``:

.. code-block:: text

    SIGNOFF PASS jdec_r11: 32 passed; not applicable: rebuilt, faults

Not checked
-----------

The kit's extra DRC rules and the density rules were not run on the 1.1 GDS.
