Top final database and layout of wla_top_route_02
=================================================

``make -o lane-views-final top-final`` at commit ``710b38f`` on ``wla_top_route_02``: fill, the final report with parasitics extracted at each corner, and the layout merged with the lanes' GDS (``lane_route_11``). The stage took 11.0 minutes. The top now has a GDS (``6_final.gds``, 345 MB with the four lanes) and a final netlist.

From ``6_report.log``, on extracted parasitics, with no repair after the global route::

   FINAL slow: setup WNS -555.8 ps TNS -507924.8 ps, hold WNS -98.0 ps TNS -8953.0 ps
   FINAL fast: setup WNS -91.3 ps TNS -261.5 ps, hold WNS -86.3 ps TNS -17608.3 ps

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and its repair (``wla_top_cts_08``)
     - global route (``wla_top_grt_08``)
     - this run, extracted
   * - setup WNS / TNS at SS
     - -262.7 / -88,271 ps
     - -386.9 / -265,714 ps
     - -555.8 / -507,925 ps
   * - hold WNS at SS / FF
     - 9.6 / 2.5 ps
     - -72.0 / -59.0 ps
     - -98.0 / -86.3 ps

Setup and hold both degrade from the tree to the routed wires because the flow repairs neither after the tree (``SKIP_INCREMENTAL_REPAIR``). The ECO stage on this database (``make top-eco``) repairs slew, capacitance, setup and hold on the extracted parasitics. The picture of the routed top is ``runs/wla_top_final.png`` (``make top-image-final``; logic cells only).
