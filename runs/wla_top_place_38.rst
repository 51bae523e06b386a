Top placement with setup repair and new cells kept in their regions
===================================================================

As ``wla_top_place_36``, on the same global placement of ``wla_top_place_35`` (RTL of ``3cc7c98``), with both parts of ``dfd72e0`` in the placement resizing step: ``repair_timing`` on placement estimates, then the region step.

::

   worst slack max -7.25            (after the repair)
   Regions: 3288 new cells joined the groups of their exclusive regions
   average displacement        0.2 u
   REPORT slow setup WNS -8.0 ps TNS -8.8 ps, hold WNS 34.6 ps
   REPORT fast setup WNS 40.7 ps TNS 0.0 ps, hold WNS -58.3 ps
   REPORT cells 61539 (no taps, no macros)
   REPORT flavour SL         0   0.0%

.. list-table::
   :header-rows: 1

   * - placement step
     - WNS at SS (ps)
     - TNS at SS (ps)
   * - neither (``wla_top_place_35``)
     - -215.3
     - -39,632.6
   * - repair only (``wla_top_place_36``)
     - -204.9
     - -19,356.9
   * - regions only (``wla_top_place_37``)
     - -187.6
     - -17,964.9
   * - both (this run)
     - -8.0
     - -8.8

Legalization now keeps what the repair gave. Four endpoints miss, all by under 8 ps: the release port's credit return, which crosses 600 um of the band in one cycle, and three crossbar pins. The arbiter's loop from its request masks, the gather's beat select and the lane valids into the arbiter no longer appear among the misses. Hold at FF (-58.3 ps) is repaired after the clock tree, as before. This run used the global placement of the old RTL; ``wla_top_place_39`` repeats the whole placement from synthesis on the RTL of ``dfd72e0``.
