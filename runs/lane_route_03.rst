Lane global routing, soft blockages over the pin channels
=========================================================

This run tried the fix proposed in ``lane_route_01``: soft placement blockages over the four pin channels for the height of the SRAM row, written in ``flow/wla_lane/macros.tcl``, and ``PLACE_DENSITY`` raised from 0.50 to 0.68, with the positions of both banks in pairs and the scan enable buffered as before. It used ``make lane-global-route`` at 8 threads in ``build/wla_lane``.

The tool's own lines::

   [INFO GPL-0041] Total routing overflow: 3259.9177
   [INFO GPL-0042] Number of overflowed tiles: 35874 (35.00%)
   CTS slow before repair: setup WNS -307.1 ps, hold WNS -92.6 ps
   CTS slow after repair: setup WNS -198.5 ps TNS -2070.2 ps, hold WNS 13.9 ps
   CTS fast after repair: setup WNS 11.6 ps TNS 0.0 ps, hold WNS 9.0 ps
   [INFO GRT-0101] Running extra iterations to remove overflow.

Global routing was stopped in the sixth extra iteration. The fifth iteration's report held 11,756 overflowing cells, now mostly north and south of the SRAM row (y = 90 to 130 um and 0 to 40 um), because the logic that had stood in the channels was packed there. The SRAM inputs then had to reach their pins from outside the row, and setup at SS after the tree fell from -72.9 ps to -198.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Positions in pairs (``lane_route_01``)
     - Channels blocked
   * - Setup WNS at SS after the tree
     - -72.9 ps
     - -198.5 ps
   * - Hold WNS at FF after the tree
     - -2.1 ps
     - 9.0 ps
   * - Hold buffers
     - 866
     - 1,025
   * - Overflowing cells at global routing
     - 10,456 (fifth extra iteration)
     - 11,756 (fifth extra iteration)

The blockages and the density were taken out again, and the flow stands at positions in pairs. The lane does not route at 250.0 x 133.38 um with a single row of eight SRAMs that blocks M2 and M4 over 54% of its width: the horizontal tracks north and south of the row (about 24 um each) do not carry what the logic needs. A routable lane needs a floorplan change, for example a larger die, the SRAMs in two rows of four against the north and south edges so that the logic has an unbroken middle, or M6 for signals (the plan reserves it for the grid). Detailed routing, the final database, the views and sign-off were not reached.
