Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed there. The runs were made on scratch copies and are not part of CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - global-placement gate (``flow/lib/gate.tcl``)
     - a lane netlist whose memories' data pins were left unconnected
     - ``gate: Warning: There are 3552 unconstrained endpoints.`` and ``gate: 1 faults``
   * - floorplan and scan targets (``flow/lib/targets.tcl``)
     - a lane at 44% utilization whose block buffer reached 0.15 um past the core
     - ``targets: FAIL utilization 0.439 outside 0.500 to 0.620`` and ``targets: FAIL no 20.0 um keep-out along the pin edge of u_blk_buf.u_macro``
   * - scan-shift simulation (``tests/scan``)
     - a lane netlist with the scan input of chain 3's 201st flop tied to 0
     - the walk stopped after 200 flops of chain 3, and the shift found 964 of 1,916 bits wrong
   * - four-state check after reset (``tests/xprop``)
     - lane RTL with the reset of the drain's ``loaded`` flag removed, and top RTL without the reset of ``b_valid``
     - ``drn_valid`` unknown in 1,021 of 1,024 cycles, ``s_axil_bvalid`` unknown in all 1,200
   * - equivalence of the placed lane with the RTL (``tools/equiv.sh``)
     - a placed netlist synthesized from an older draft of the RTL
     - NOT-EQUIVALENT, 490 points differing at the table RAM's inputs
   * - the test cases against their generator (``model/check_cases.py``)
     - one case file changed by hand
     - a difference, exit 1

The global-placement gate also fails on a constraint that matches nothing: the stage logs are searched for the timer's "not found" and "does nothing" warnings, which a scratch session printed for a false path and a delay limit on a pin and a cell that do not exist.
