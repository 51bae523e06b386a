Top clock tree with both RTL changes and the balance to the lane's middle
========================================================================

The clock-tree stage of the run of ``wla_top_place_35``, at 6 threads, 42.6 minutes.

From ``4_1_cts.log``::

   Clock tree: latest sink 685.7 ps at SS, lane middle 406.0 ps
   CTS slow before repair: setup WNS -1012.7 ps, hold WNS -66.6 ps
   CTS fast before repair: setup WNS -330.2 ps, hold WNS -70.9 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1735 hold buffers.
   CTS slow after repair: setup WNS -225.8 ps TNS -38424.9 ps, hold WNS 7.4 ps
   CTS fast after repair: setup WNS 0.4 ps TNS 0.0 ps, hold WNS -24.2 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_08`` (RTL of ``35a9b1e``, target at the lane's latest register)
     - ``wla_top_cts_09`` (same RTL, target at the lane's middle)
     - this run (both RTL changes, target at the lane's middle)
   * - placed setup WNS at SS
     - -223.1 ps
     - -223.1 ps
     - -215.3 ps
   * - setup WNS / TNS at SS after repair
     - -262.7 / -88,271 ps
     - -280.2 / -32,024 ps
     - -225.8 / -38,425 ps
   * - hold WNS at SS / FF after repair
     - 9.6 / 2.5 ps
     - 15.5 / -25.5 ps
     - 7.4 / -24.2 ps
   * - clock pads / hold buffers
     - 394 / 1,896
     - 490 / 1,380
     - 332 / 1,735

After the tree the worst slack is 37 ps better than ``wla_top_cts_08`` and the total is less than half. The setup before repair (-1,012.7 ps) was not traced; the repair took it to -225.8 ps. Hold at FF stays short by about 25 ps with the balance to the lane's middle, in both runs, and the cause (the paths that the repair gives up on) was not traced. The global route of this database followed in the same make.
