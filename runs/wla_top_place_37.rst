Top placement with new cells kept in their regions, without repair
=================================================================

As ``wla_top_place_36``, on the same global placement, but with only the region step of ``dfd72e0`` after ``repair_design`` and no setup repair. It separates the two parts of the fix.

::

   Regions: 3278 new cells joined the groups of their exclusive regions
   REPORT slow setup WNS -187.6 ps TNS -17964.9 ps, hold WNS 33.3 ps
   REPORT fast setup WNS 40.5 ps TNS 0.0 ps, hold WNS -58.3 ps

The 3,278 cells are the buffers of ``repair_design`` and of timing-driven global placement, the tie cells and the scan lockup latches that stood in the two regions. Kept there, they gain 27.7 ps on ``wla_top_place_35`` (-215.3 ps), so most of the miss lay in gates that placement never sized. ``wla_top_place_38`` adds the repair.
