Top placement and clock tree with the shallower control and the spread arbiter
==============================================================================

``make -o lane-views-final top-route`` at commit ``28d0c69``, on the routed lane's views (``lane_route_11``): the RTL of ``ef5538a`` with the gather and commit FIFO of ``034eef1``, test-enable trees at the scan stitch, the arbiter packed at a quarter density into a block 60 um wide, the watermark copy held between the scoreboard and the commit FIFO, and eight threads. Synthesis took 2.8 minutes, the floorplan 16.8, global placement 20.4, detailed placement 4.6 and the clock tree 31.4.

From the logs::

   Held cells: 1801 arbiter cells packed in 60.00 x 15.93 um
   Held cells: 14 watermark copy registers in 30.00 x 0.54 um
   Enable tree scan_en: 13840 loads, 4 levels, 2 left on the net
   REPORT slow setup WNS -294.8 ps TNS -86935.0 ps, hold WNS 32.5 ps      (3_place.odb)
   REPORT fast setup WNS -18.8 ps TNS -18.8 ps, hold WNS -58.8 ps
   CTS slow after repair: setup WNS -330.3 ps TNS -294040.3 ps, hold WNS 12.1 ps
   CTS fast after repair: setup WNS -24.0 ps TNS -24.0 ps, hold WNS 3.0 ps
   [INFO RSZ-0032] Inserted 2354 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_06`` (RTL of ``0a827f9``)
     - ``wla_top_place_28`` (trial)
     - this run
   * - placed setup WNS / TNS at SS
     - -132.1 / -17,524 ps
     - -151.5 / -12,953 ps
     - -294.8 / -86,935 ps
   * - setup WNS / TNS at SS after the tree's repair
     - -199.7 / -155,887 ps
     - not run
     - -330.3 / -294,040 ps
   * - hold buffers of the tree's repair
     - 280
     - not run
     - 2,354

The worst placed paths all run from the crossbar's destination select for lane 0 into lane 0's ``xbi_row`` and ``xbi_data`` pins (-294.8 ps). Along ``xbi_data[14]`` the select register at (586, 46) um reaches the select gate through four levels of buffers spread over x 512 to 615 um (520 ps, 137 gates on the one register), and the gate's output then runs about 490 um west to lane 0's pin through seven repeaters (520 ps). The flush and release paths that the RTL shortened are not among the worst. The destination's select now has one register copy for each quarter of the data (``rtl/wla_xbar_dest.sv``, ``35a9b1e``).

The global route of this run was stopped in its ninth round, once the destination select had changed in the RTL (``35a9b1e``), since its database could no longer be the top's. Its round-5 report held about 1,450 of overflow (against 93 in ``wla_top_grt_06``), mostly horizontal in columns at the west edge of the crossbar region (x 500 to 520 um) and near x 680 to 700 um, and 256 vertical in the release channel's top rows, where the release port stage stands.

Not traced: why the tree's hold repair added 2,354 buffers against 280, and the paths behind -330.3 ps after the repair.
