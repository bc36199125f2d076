Power at the workload, releases 1.1 to 1.3
==========================================

Each level's power at the workload was taken apart by group and by unit with ``make power-groups``, which reads the database, the typical parasitics and the per-pin activity of a sign-off power run and recomputes every instance's power with them. Its totals equal sign-off's ``power_mw`` in every run below. Sign-off computes power at the typical corner, 1.20 V and 25 C, so these figures lie above the plan's estimates, which took the typical Liberty energies at a lower clock-pin activity.

The groups:

- clock tree buffers and wires: every buffer, inverter and gate between a clock port and the register clock pins, with the switching of their nets less the share that the register clock pins load them with;
- register clock pins: each register's internal power with only its clock toggling, and that share of its clock net's switching;
- register data: the rest of each register's power (its output net and its internal power when data changes);
- logic: every other cell. Synthesis names combinational cells without their unit, so logic is given for the level only;
- leakage of the standard cells, and each memory or lane by its own instance.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What was run
     - power_mw
   * - ``lane-eco-p1``
     - ECO lane, as released in 1.0 and placed in 1.1
     - ``signoff run signoff/jdec_lane_eco.toml --only power``
     - 22.797
   * - ``top-r11-p1``
     - 1.1 top, its own logic
     - ``signoff run signoff/jdec_r11.toml --only power``
     - 54.823
   * - ``lane-r12-b1``
     - 1.2 lane built from synthesis on the updated kit with the 1.1 RTL, before any new gate
     - ``signoff run signoff/jdec_lane_r12.toml --only power``
     - 22.942
   * - ``lane-r12-p1``
     - 1.2 lane
     - ``signoff run signoff/jdec_lane_r12.toml --only power``
     - 12.872
   * - ``top-r12-p1``
     - 1.2 top, its own logic, first build
     - ``signoff run signoff/jdec_r12.toml --only power``
     - 41.051
   * - ``top-r12-rec``
     - 1.2 top, third build, with the 1.2 lanes' own figure from ``lane-r12-rec``
     - ``signoff run signoff/jdec_r12.toml --only size,placement,routing,power,slack,exceptions,bench,constrained,sdc,goals --record``
     - 92.573 (41.087 of its own)

The top's own figure leaves its lanes out, because a run with ``--only`` does not read the lane's whole sign-off report. Release 1.1's 146.0 mW is 54.8 mW of the top's own logic and four lanes of 22.8 mW.

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Lane (mW)
     - Top's own (mW)
     - Plan's estimate
   * - clock tree buffers and wires
     - 3.45
     - 8.37
     - several mW a level
   * - register clock pins
     - 13.74
     - 24.35
     - lane about 8 mW (2,705 ungated flops), top about 15 mW (5,150)
   * - register data
     - 0.88
     - 2.24
     -
   * - logic
     - 1.72
     - 3.08
     -
   * - leakage
     - 0.005
     - 0.008
     -
   * - memories
     - 3.00 (table RAM 1.88, block buffer 1.02, interval buffer 0.10)
     - 16.77 (four banks of 4.18 to 4.22)
     - lane about 5 mW, banks about 18 mW
   * - total
     - 22.80
     - 54.82
     -

A register costs about 4.9 uW at the typical corner with its data idle, against the plan's 3 uW, and the registers' clock pins are 60% of the lane and 44% of the top's own power. By unit, the lane's intake (the descriptor queue, 4.63 mW) and coefficient writer (the slot registers, 4.53 mW) lead, then the bit window (1.42 mW). At the top the reassembly's registers take 15.8 mW, the core registers 2.3 mW and the dispatcher 2.2 mW. The memories draw what their accesses need, so the fixes were ranked by the registers behind an enable that is rarely high: the lane's descriptor queue and slot registers (about 8 mW predicted), the top's queue entries and slot flags (about 7 mW), then the configuration copies, the core registers and the rest.

Release 1.2
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Lane 1.1 (mW)
     - Lane 1.2 (mW)
     - Top's own 1.1 (mW)
     - Top's own 1.2 (mW)
   * - clock tree buffers and wires
     - 3.45
     - 2.88
     - 8.37
     - 6.74
   * - register clock pins
     - 13.74
     - 4.36
     - 24.35
     - 12.20
   * - register data
     - 0.88
     - 0.88
     - 2.24
     - 2.41
   * - logic
     - 1.72
     - 1.76
     - 3.08
     - 2.96
   * - leakage
     - 0.005
     - 0.006
     - 0.008
     - 0.008
   * - memories
     - 3.00
     - 2.99
     - 16.77
     - 16.77
   * - total
     - 22.80
     - 12.87
     - 54.82
     - 41.09

The 1.2 top's column is its third build (``top-r12-rec``); the first build drew 41.05 mW of its own, and the two later ones changed only the fix stage. The lane falls to 56% of 1.1 and the top's own logic to 75%. Built again from synthesis without new gates, the lane drew 22.94 mW (``lane-r12-b1``), so the rebuild on the updated kit alone saved nothing, and the table gate, split into 14 copies over its 1,120 registers, cost 0.16 mW more in the tree. The clock tree itself fell less than the registers, because each gate copy and the buffer below it still toggle in every cycle. The saving of each gate group is in the specification's Release 1.2 section. At the top, the queue entries (4.72 mW) and the slot flags (2.43 mW) gave most, as predicted. The top's register data rose by 0.17 mW, in the dispatcher, two of the lane ports and the reassembly. The cause was not traced.

With the lanes' own figure, the top draws 92.57 mW (``top-r12-rec``, 41.09 + 4 x 12.87), 63% of 1.1 and 31.5 mW below the goal of 124.1 mW. The release's own sign-off figures are in ``runs/release_1_2.rst``.

Release 1.3
-----------

The 125 MHz speed grade was taken apart in the same way from its release runs (``make power-groups-r13``, runs ``lane-r13-r1`` and ``top-r13-r1``). Every figure is at 125 MHz and the 1.2 figures at 115 MHz, a ratio of 1.087.

.. list-table::
   :header-rows: 1

   * - Group (mW, typical corner)
     - Lane 1.2
     - Lane 1.3
     - Top's own 1.2
     - Top's own 1.3
   * - clock tree buffers and wires
     - 2.88
     - 3.17
     - 6.74
     - 7.45
   * - register clock pins
     - 4.36
     - 4.75
     - 12.20
     - 12.03
   * - register data
     - 0.88
     - 0.96
     - 2.41
     - 2.81
   * - logic
     - 1.76
     - 1.90
     - 2.96
     - 3.44
   * - leakage
     - 0.006
     - 0.006
     - 0.008
     - 0.008
   * - memories
     - 2.99
     - 3.25
     - 16.77
     - 18.19
   * - total
     - 12.87
     - 14.03
     - 41.09
     - 43.93

The lane scales with the clock (1.090), since its RTL and gates are those of 1.2. The top's own power rises by 1.069 only: its registers' clock pins fall by 0.17 mW although the clock is faster, because the four bank capture registers (256 flops) are now clocked only in the cycle after their bank is read. Register data and logic rise by 0.19 and 0.22 mW more than the clock ratio gives, which the look-ahead's and the output path's new registers would explain; this was not traced register by register. With its lanes the top draws 100.04 mW (43.93 + 4 x 14.03), 24.1 mW below the 1.2 goal of 124.1 mW, and a lane 14.03 mW against 19.38 mW.
