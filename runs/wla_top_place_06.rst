Top placement on the reduced RTL
================================

``make top-detail-place`` on commit ``b722698`` plus the reset and MBIST copy commits: the top with the reduced crossbar, flush and control units, the lane views written after the lane's clock tree (``lane-views`` from ``4_cts.odb``), LVT and RVT only, and the top's scan chains stitched ahead of placement resizing.

Synthesis gave 47,477 cells in all (flow's own count, buffers included) against the 51,000 that the limit allows. The largest units are the crossbar (15,001), the flush gather (12,674), the reservation (5,711) and the undone tracking (3,297).

Timing-driven global placement ran through (16.2 minutes). The first placement resizing stopped because the chain stitching tried to rewire a do-not-touch net::

   [ERROR ODB-0375] Attempt to disconnect bterm of dont_touch net scan_out[0]

``flow/wla_top/scan_stitch.tcl`` now clears the mark on the lane-to-port net it rewires. Resizing then ran, and the chains came out at 1,560 core_clk flops, a lockup latch and about 20 cfg_clk flops on each top segment (12,482 and 165 in all). Detailed placement stopped::

   [ERROR DPL-0036] Detailed placement failed.
   [INFO DPL-0035]  u_datapath/u_flush_gather/wire46505

The repeaters that resizing put on the flush links from the lanes to the gather slots could not be legalized. They sit where the links cross under the lanes; the cause was not read further in this session.

Timing after placement resizing (``3_4_place_resized.odb``, ``flow/common/report_placed.tcl`` with ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -458.3 ps TNS -513315.9 ps, hold WNS 39.6 ps
   REPORT fast setup WNS -83.5 ps TNS -5461.8 ps, hold WNS 0.4 ps
   REPORT cells 59196 (no taps, no macros)
   REPORT flavour SL         0   0.0%
   u_lane3/xbi_data[236] (wla_lane)      764.06 1222.39 -458.33 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wla_top_place_04``
     - This run
   * - Cells after synthesis
     - 84,309
     - 47,477
   * - Setup WNS at SS after resizing
     - -1,345.3 ps
     - -458.3 ps
   * - Setup TNS at SS after resizing
     - -801,291 ps
     - -513,316 ps
   * - SLVT share
     - 27.1%
     - 0%
   * - Global placement
     - not timing driven
     - timing driven

The worst paths now run from the crossbar's holding entries to the far lanes' ``xbi_data`` pins, the one path per cycle that crosses the strip. It arrives at 1,222 ps against about 764 ps. The estimate of about 560 ps for it assumed buffered M4 and M6 wire at 0.49 ps/um, so the placement of the holding entries and the repeaters on these nets are the next thing to read. Not checked: congestion at global route, the shift and capture modes, hold after a clock tree.

The picture of this database (``runs/wla_top_place.png``) shows why both misses share a cause: timing-driven placement pulled the band's logic into the middle third of the strip instead of spreading the crossbar slices and holding entries under their lanes as the plan has them, and resizing dropped repeaters for the long links on top of lane 2, where detailed placement cannot reach rows. Region constraints that hold each lane's crossbar slice and flush slots below that lane are the next change.
