Top clock tree from the stock tree builder
==========================================

A trial of the tree stage on the database of ``wla_top_place_11`` (commit ``11cc10b``, lane views written after the lane's clock tree), with ``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L`` and clock wires estimated on M5. It was stopped during timing repair, since the tree itself decided the matter.

Lines from the tree builder and the skew report at SS::

   [INFO CTS-0098] Clock net "core_clk_regs"
   [INFO CTS-0099]  Sinks 2591
   [INFO CTS-0101]  Average sink wire length 499.69 um
   [INFO CTS-0102]  Path depth 12 - 13
   1311.98 source latency u_datapath/u_xbar/g_lane[1].u_source/g_send[3].u_copy/q[2]$_DFF_P_/CLK ^
   -609.01 target latency u_lane1/core_clk ^
    609.01 source latency u_lane1/core_clk ^
   -1505.07 target latency u_datapath/u_xbar/g_lane[0].u_arbiter/waiting[1][0]$_SDFF_PN0_/CLK ^
   CTS slow before repair: setup WNS -5458.0 ps, hold WNS -889.9 ps

The builder treats the strip as a square. From the pin at the south centre it splits the clock twelve times over an average of 500 um of wire, so the top's flops are clocked 1.3 to 1.5 ns after the edge. The lanes' pins come at 609 ps, and with the 381 to 476 ps of the lanes' own trees their flops are still 200 to 500 ps ahead of the band's. ``cfg_clk`` came 177 ps apart at the register file.

.. list-table::
   :header-rows: 1

   * - point
     - arrival at SS
   * - top flops (``core_clk``)
     - 1,312 to 1,505 ps
   * - lane clock pins
     - 609 ps
   * - lane flops (pin and the view's tree path)
     - 990 to 1,085 ps

Next: the top's own trunk along the band, east and west from the pin, with taps that drive local trees, the lanes fed from the trunk below them, and the balance to the lanes' insertion delay set by the trunk's structure. The timing repair on this tree and the skew figure across the hierarchy were not reached.
