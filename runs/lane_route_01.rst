Lane global routing, first run
==============================

The second back-end run (``make lane-final``, build folder ``build/wla_lane``, 8 threads) built the tree with the chains ordered by clock gate and the gates clustered in pairs (``lane_cts_01``). The tree step then met hold with 1,246 hold buffers, and global routing did not converge.

The tool's own lines::

   CTS slow before repair: setup WNS -86.1 ps, hold WNS -79.2 ps
   CTS fast before repair: setup WNS 112.1 ps, hold WNS -72.9 ps
   [INFO RSZ-0046] Found 1653 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1246 hold buffers.
   CTS slow after repair: setup WNS -13.3 ps TNS -13.3 ps, hold WNS 20.2 ps
   CTS fast after repair: setup WNS 116.1 ps TNS 0.0 ps, hold WNS 0.7 ps
   [WARNING GRT-0281] Net scan_en has a large fanout of 8897 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.

The run was stopped in the thirteenth extra iteration, about ten minutes in. The congestion report of the tenth iteration held 10,519 overflowing cells, all at y = 20 to 110 um, which is the SRAM row, and over the bodies of the four middle SRAMs (x = 46 to 83 um and 108 to 145 um), where M2 and M4 are blocked and no horizontal track is left::

   violation type: Horizontal congestion
        srcs: net:u_bank/g_bank\[0\].g_position\[1\].u_sram/select_wdata\[21\] ...
        comment: capacity:0 usage:4 overflow:4
        bbox = (124.2600, 54.1500) - (124.8300, 54.7200) on Layer -

The nets named there are SRAM write data, its buffers and the hold buffers on it (19,500 of the 21,000 entries). In ``rtl/wla_lane_bank.sv`` the write queue of position p drives the same 128-bit word into position p of both banks. The SRAMs were placed bank 0 in the west half and bank 1 in the east half, so each word ran to two pin channels about 125 um apart, and 512 data wires had to cross the SRAM row.

The fix is in ``flow/wla_lane/macros.tcl``: each mirrored pair now holds one position of both banks, so a queue's word ends in one pin channel. The scan enable had no buffer at all, because every mode holds it by case analysis, and ``flow/common/scan_stitch.tcl`` now frees ``scan_en`` and ``test_mode`` in the resizing session so that repair_design builds their trees.

The third run (``make lane-final``, positions in pairs, scan enable buffered) changed little. The scan enable's largest net fell to 33 terminals, and the tree step ended at -72.9 ps at SS on the clock-gate enable of the packer's transfer gate (``u_packer/u_transfer_gate/u_icg/ENA``) and -2.1 ps of hold at FF. Global routing again entered extra iterations and was stopped in the fifth. Its report held 10,456 overflowing cells, again inside the SRAM row and over the three back-to-back SRAM blocks (x = 50 to 80, 110 to 140 and 170 to 200 um). The nets were now the bank's and the done tracking's logic and buffers and the SRAM read data::

   8239 u_bank/netN
   5468 u_bank/_N_
   3275 u_done/netN
   2956 u_bank/sram_rdata[]

So the cause is not one bus but the logic that the placer puts into the pin channels, beside the SRAMs. Any net between two channels needs a horizontal track, which the row does not have, and the router does not find the detour of up to 42 um north or south of the row. The fourth attempt keeps global placement out of the channels over the height of the row with soft blockages (``flow/wla_lane/macros.tcl``), so that only the legalizer and later buffers use those rows, and raises ``PLACE_DENSITY`` to 0.68 for the 11,700 um2 that remains north and south of the row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Banks in halves
     - Positions in pairs
     - Channels blocked
   * - Overflowing cells at global routing
     - 10,519 (tenth extra iteration)
     - 10,456 (fifth extra iteration)
     - see ``lane_route_03``
   * - Hold buffers after the tree
     - 1,246
     - 866
     -
   * - Setup WNS at SS after the tree
     - -13.3 ps
     - -72.9 ps
     -
   * - Hold WNS at FF after the tree
     - 0.7 ps
     - -2.1 ps
     -

Detailed routing, the final database and sign-off were not reached in these runs.
