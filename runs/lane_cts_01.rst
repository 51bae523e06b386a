Lane clock tree, first run
==========================

The first clock tree of the lane stopped in hold repair. The scan chains had been stitched by location after global placement, in strips of equal flop count (14.4 mm of scan wiring), with ``flow/common/scan_stitch.tcl`` as ``PRE_RESIZE_TCL``. The tree was built with a BUFx12 tree, clock wires estimated on M5, ``SKIP_CTS_REPAIR_TIMING = 1`` and the repair in ``flow/common/cts_repair.tcl``.

The run used ``make lane-final`` at 8 threads (build folder ``build/wla_lane``). The tool's own lines::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 67 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1743 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
   CTS slow before repair: setup WNS -97.7 ps, hold WNS -127.4 ps
   CTS fast before repair: setup WNS 129.4 ps, hold WNS -92.5 ps
   [INFO RSZ-0046] Found 6755 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10222 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The tree builder takes the 67 clock gates for macro sinks and builds them a tree of their own, clustered four at a time over up to 168 um. The gated registers then came up to 110 ps before the ungated ones, and the clock arrival at the 8,903 register and SRAM clock pins spread from 335 to 467 ps at SS. Every one of the 30 worst hold endpoints was a scan input: the location order put neighbours under different clock gates, so each SI hop saw the skew between two gated branches.

Tree options were compared on the same placement, each judged by the spread of clock arrival at SS and the hold slack before repair:

.. list-table::
   :header-rows: 1

   * - Tree options
     - Arrival at SS (min, mean, max)
     - Hold WNS at SS
   * - stock (gates clustered 4 within 168 um)
     - 335, 401, 467 ps
     - -127.4 ps
   * - ``-balance_levels``
     - 335, 401, 467 ps
     - -127.4 ps
   * - ``-no_insertion_delay``
     - 252, 389, 543 ps
     - -272.5 ps
   * - gates clustered 2 within 30 um
     - 352, 405, 460 ps
     - -99.6 ps
   * - gates clustered 1 within 20 um
     - crash (signal 11 in ``writeClockNetsToDb``)
     -

The fix has three parts. The chains are now ordered clock gate by clock gate (60 groups by the net at the CLK pin, each nearest-neighbour, visited nearest centroid first), so neighbours on a chain share a gate and its subtree. This costs scan wiring (43.7 mm against 14.4 mm), because the sixteen done-tracking snapshots are interleaved bit by bit across the lane. The gates are clustered in pairs within 30 um (``CTS_ARGS``). The hold repair may use the kit's HB delay cells, which the platform bars with the other weak cells, because the SRAM inputs need about 50 ps of hold at every corner.

The spread of clock arrival inside the lane (about 107 ps at SS) still takes the whole of the specification's 100 ps skew budget across the hierarchy. A tree that balances gated against ungated branches more closely was not found in this run.
