Top global route with both RTL changes and the balance to the lane's middle
==========================================================================

The global-route stage of the run of ``wla_top_place_35`` and ``wla_top_cts_10``, at 6 threads, 36.1 minutes (27.2 in the router), with a peak of 7.1 GB. The flow's repair after global routing is skipped, as in ``wla_top_grt_08``.

From ``5_1_grt.log``::

   M1 to M7                                   Total Overflow 0
   [INFO GRT-0018] Total wirelength: 2787718 um
   GRT slow: setup WNS -426.1 ps TNS -198684.9 ps, hold WNS -22.2 ps TNS -53.7 ps
   GRT fast: setup WNS -80.2 ps TNS -711.9 ps, hold WNS -32.4 ps TNS -284.8 ps

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - ``wla_top_grt_08`` (RTL of ``35a9b1e``)
     - this run (current RTL, balance to the lane's middle)
   * - overflow
     - 0
     - 0
   * - setup WNS / TNS at SS
     - -386.9 / -265,714 ps
     - -426.1 / -198,685 ps
   * - hold WNS / TNS at SS
     - -72.0 / -4,054 ps
     - -22.2 / -53.7 ps
   * - hold WNS / TNS at FF
     - -59.0 / -7,072 ps
     - -32.4 / -284.8 ps

Hold is nearly met on global routes, since the crossbar's registers are no longer clocked late against the lanes, and the setup total falls by a quarter. The worst setup paths are now lane 3's ``flr_valid`` into the flush gather's clock-gate copies (-426.1 to -399.6 ps), the same pattern of a lane's late valid into a clock-gate enable that the crossbar no longer has. The worst hold paths are the scan outputs (-32.4 ps at SS) and scan inputs of gather and crossbar registers (-22.2 ps). This database was not routed in detail.
