Global route of the placed top with the crossbar at the centre
==============================================================

``flow/wla_top/congestion.tcl`` (eight rounds against overflow, four threads, 22 min 39 s of routing) on the ``3_place.odb`` of ``wla_top_place_19`` (commit ``a37ee4b``), with the flow's layer adjustment of 0.25 and signals on M2 to M7. It measures the band's capacity with the crossbar and the flush gather at the centre, which design review E6 left open.

The router's own summary::

   Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
   M2       2251746   1147561     50.96%      13 /  2 / 28577
   M3       2893261    966169     33.39%       1 / 14 / 10849
   M4       2230021   1060452     47.55%      12 /  1 / 14020
   M5       2168465    508046     23.43%       1 / 11 /  3009
   M6       1508512    615407     40.80%       8 /  1 /  4982
   M7       1418822     41486      2.92%       1 /  7 /   876
   Total   12470827   4339121     34.79%      36 / 36 / 62313

   band centre: 74.0 um of band, nets crossing per layer:
     M1 233  M2 1248  M3 377  M4 1281  M5 87  M6 767  M7 1

Against the study on ``wla_top_place_12`` (``wla_top_grt_01``, 772,618 after two rounds) the overflow falls by a factor of twelve, since the gather's slots now stand at the egress and the crossbar at the centre. It is still far from routable, and all of it lies between x 380 and 660 um. ``flow/wla_top/congestion_map.py`` sums the report (20 um by 10 um a character, one shade for each 50 of overflow)::

     Horizontal over band: 10670
     Horizontal over lanes (no capacity): 9436
     Vertical over band: 2414
     Vertical over lanes (no capacity): 10409
   y  100.0 |..---==-..... |
   y   90.0 |..=*+**#=+:.. |
   y   80.0 |.:*@#@@@@@-.. |
   y   70.0 |..#@#+@@@@:.- |
   y   60.0 |  :@#=-=*:  + |
   y   50.0 | .:@*--=*...+.|
   y   40.0 |  :%+--:=...- |
   y   30.0 | .:%*--:=...: |
   y   20.0 |  :#+-::=. .. |
   y   10.0 | .:*=:::=.... |
   y    0.0 |  :+=::.+. .. |
   x from 380 to 660 um

The worst gcells stand where the crossbar region (x 453 to 635 um, up to y 73 um) meets lanes 1 and 2 at y 74 um. There, about 1,450 nets (575 crossbar buses, 170 destination nets, 149 flush gather nets, 108 ``xbi_data`` wires, 97 release port nets) were pushed over the lanes, whose abstracts block M1 to M6, so half the overflow has no capacity at all.

Diagnosis: the plan sized the band for the crossbar's 1,072 source wires and the 256 flush wires, about 1,390 across the centre. With the crossbar's destinations and the gather at the centre, 3,296 nets cross its centre line, about 97% of the 3,410 M2, M4 and M6 tracks that 74 um offers after the router's adjustment, and nothing is left for the region's own wiring.

Fix in ``flow/wla_top/floorplan.tcl``: the band grows to 370 rows (99.9 um), which keeps 30% of its tracks for local wiring at 3,296 crossings, and the outline widens to 1,208.0 x 241.38 um to stay a 5:1 strip, with the lane row in the middle of the core. The crossbar region keeps its 42.66 um and leaves the band's upper 27 um to the wires that reach the lanes' pins (``flow/wla_top/held_cells.tcl``).

Not done here: timing on the global-route parasitics, and the flow's sixty rounds.
