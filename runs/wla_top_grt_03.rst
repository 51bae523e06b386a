Global route of the top in the 99.9 um band
===========================================

``flow/wla_top/congestion.tcl`` (eight rounds against overflow, four threads) on the ``3_place.odb`` of ``wla_top_place_23``: the band at 370 rows (99.9 um) in the 1,208.0 x 241.38 um outline, with the flow's layer adjustment of 0.25 and signals on M2 to M7. It repeats ``wla_top_grt_02`` on the new floorplan (design review E6).

The router's summary::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       3859036   1242431     32.20%       6 /  0 /  41
   M3       4927801    770755     15.64%       0 /  4 /  13
   M4       3789917   1148680     30.31%       5 /  1 /  45
   M5       3672548    455383     12.40%       1 /  6 /  15
   M6       2518585    614663     24.41%       2 /  0 / 146
   M7       2381447     36807      1.55%       0 /  0 /   0
   Total   21149334   4268719     20.18%      14 / 11 / 260

   band centre: 101.0 um of band, nets crossing per layer:
     M1 210  M2 1451  M3 281  M4 1453  M5 80  M6 911  M7 5

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_grt_02`` (72.9 um band)
     - this run
   * - total overflow after eight rounds
     - 62,313
     - 260
   * - gcells over capacity
     - 14,745
     - 63
   * - nets across the centre line on M2, M4 and M6
     - 3,296
     - 3,815
   * - usage of M2 / M4 / M6
     - 51.0 / 47.6 / 40.8%
     - 32.2 / 30.3 / 24.4%

``flow/wla_top/congestion_map.py`` places the remaining overflow in one column, x 590 to 630 um, which is the channel between lanes 1 and 2 where the release port stage stands and the ``rel_*`` nets run down to the band. The band itself has room: 3,815 nets cross its centre against about 4,725 M2, M4 and M6 tracks after the router's adjustment (81%). M7 carries almost nothing, since it runs north to south and the crossing nets run east to west.

Design review E6 is answered by this floorplan. The channel's 260 remaining overflow and the flow's own sixty rounds are left to the global route after the clock tree.
