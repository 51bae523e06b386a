Top clock trunk along the band
==============================

The tree stage on the database of ``wla_top_place_11`` (commit ``11cc10b``, lane views written after the lane's clock tree) with the top's own trunk (``flow/wla_top/cts.tcl``, ``flow/wla_top/clock_trunk.tcl``, commit ``b4d561b``). BUFx16f trunk buffers are placed by script at y 20.4 um, in the free rows under the fences, from the ``core_clk`` pin east and west. Each side splits at the midpoint of its two lanes, so every lane pin is three equal runs of 137 um from the root, and a buffer below each lane pin drives it. Each lane's band branch feeds four taps about 68 um apart, and the release port stage gets a tap up the channel. One ``clock_tree_synthesis -clk_nets`` call builds the local trees of the taps and the 260 gated nets, and branches that come more than 70 ps early against the latest register (a lane's latest register counts as its pin arrival plus 475.6 ps from the lane's slow view) get hold cells ahead of them. ``cfg_clk`` runs east from its port with six taps. Each SRAM clock pin gets a buffer of its own, since the wrappers' ICGx1 gates gave 409 ps of slew.

Arrivals with the repair skipped, after the flow's detailed placement (ps, clock wire estimated on M5 and M6):

.. list-table::
   :header-rows: 1

   * - sinks
     - SS min / max / mean
     - FF min / max / mean
   * - top ``core_clk`` flops (13,854)
     - 673.6 / 752.4 / 710.5
     - 406.8 / 453.5 / 429.0
   * - ``cfg_clk`` flops (167)
     - 709.3 / 728.7 / 713.4
     - 402.8 / 419.7 / 414.7
   * - SRAM clock pins (4)
     - 686.0 / 742.2 / 720.5
     - 410.3 / 442.4 / 427.0
   * - lane clock pins
     - 266.0 to 267.7
     - 176.2 to 177.7
   * - lane flops (pin and the view's tree path)
     - 646.9 to 743.2
     - 390.4 to 506.4
   * - core skew across the hierarchy
     - 105.5
     - 116.0

Against the stock builder (``top_cts_01``: top flops at 1,312 to 1,505 ps, lane pins at 609 ps) the insertion delay halves and the hierarchy is balanced to within 105.5 ps at SS, 5.5 ps over the limit. The latest branches (lanes 0 and 3's flush gather, 750 to 752 ps) come about 8 ps after the lanes' latest register, and a 22 ps cell on the four lane-pin buffers would centre them (not tried). At FF the lane's own tree spans 115 ps from its views, so the 100 ps cannot be met at FF by the top alone. Clock slew is at most 43 ps at SS and 45 ps at TT. The stage took 9.5 minutes without repair: 53 trunk buffers, 235 hold cells and 2,301 buffers from the tree builder.

Before repair the top read -5,427.8 ps of setup at SS, from the ``scan_en`` buffer chain of placement into the crossbar's scan-enable pins, as in ``top_cts_01``, and -75.4 ps of hold (-889.9 with the stock builder). Setup repair ended at -2,228.5 ps with 17,901 endpoints (RSZ-0062) and hold repair left -56.3 ps (RSZ-0064). The hold pad step of ``flow/common/cts_repair.tcl`` then stopped with RSZ-3017 on nets that placement keeps do-not-touch (a lane's record pin, ``rel_ready``); it now leaves such nets and macro pins alone. The full stage was not run again.

Not checked: routed arrivals, the five copies of the reservation round's clock gate against equivalence and scan, the flat skew and timing scripts, and hold between the top and the lanes. The ``scan_en`` tree must be built before the repair can judge setup.
