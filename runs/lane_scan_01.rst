Lane scan chains and shift check
================================

The lane's 8,895 SDFH flops are stitched into eight chains by ``flow/common/scan_stitch.tcl``, which runs as ``PRE_RESIZE_TCL`` on the globally placed lane. Chain i starts at ``scan_in[i]`` and ends at ``scan_out[i]``, and the constant that the RTL ties to ``scan_out`` is removed with its buffers and tie cell. The lane has one clock, no negative-edge element and no synchronizer, so no lockup latch is needed. The order is written to ``scan_chains.txt`` in the results folder (one ``chain INDEX LENGTH INVERTING`` line, then the flops from scan input to scan output), and ``make lane-views`` copies it beside the lane views as ``wla_lane_scan_chains.txt`` for the top.

Two orders were built. The first cut the core into eight strips of equal flop count, up the west half and down the east half of each (14.4 mm between flops). The clock tree then put neighbours under different clock gates, and hold repair ran out of buffers (``lane_cts_01``). The chains are now ordered clock gate by clock gate (60 groups), each group nearest-neighbour, and the order is cut into eight chains of 1,111 and 1,112 flops (43.7 mm between flops).

``scripts/check_scan_shift.py`` shifts 256 random bits more than the longest chain through all chains at once in Icarus, with the kit's cell models from the platform (timing checks removed, 10 ps of clock-to-output on the flops), the project's SRAM model, ``scan_en`` and ``test_mode`` high. Each chain is judged against its own length and its inversion (``LENGTH`` mod 2, because SDFH has only QN). ``make lane-scan-check`` runs it on ``6_final.v``, and ``make lane-scan-check-fault`` runs it on a copy in which ``scripts/break_scan_chain.py`` has swapped the scan inputs of two neighbours in the middle of chain 0, and fails if that copy passes.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
   * - Placed lane, strip order, stitched from ``3_place.odb``
     - 8 (1,111 and 1,112 flops)
     - pass, 257 or 258 bits compared a chain, no mismatch (5.4 min)
   * - The same with two SI nets swapped in chain 0
     - 8
     - fail, chain 0 has 119 mismatches in 258, the other seven pass
   * - Lane after the clock tree (``4_cts.odb`` of ``lane_route_03``), clock-gate order, 1,025 hold buffers
     - 8 (1,111 and 1,112 flops)
     - pass, no mismatch
   * - The same with two SI nets swapped in chain 0
     - 8
     - fail, chain 0 has 119 mismatches in 258, the other seven pass


The netlists were written from the databases with ``write_verilog`` and checked by calling the script directly. The shift check has not been run on a final netlist, because no run reached ``6_final.v``, so ``make lane-scan-check`` itself has not run.

``scripts/check_floorplan.py`` now also traces the chains on the placed database, through buffers and inverters, from each ``scan_in`` to its ``scan_out``. On ``3_place.odb`` it passed with both orders (eight chains of 1,111 to 1,112 flops, every SDFH once). On a copy with two SI nets swapped it failed (``scan chain balance: lengths 1110 1112 ...`` and ``8894 of 8895 SDFH flops``).
