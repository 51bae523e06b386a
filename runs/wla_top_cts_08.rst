Top clock tree with four destination select registers
=====================================================

The clock tree stage of ``make -o lane-views-final top-route`` at commit ``e35a71b``, on ``wla_top_place_30``. It took 47.1 minutes at 8 threads, most of it in setup repair beside CI and the lane's trials.

From ``4_1_cts.log``::

   CTS slow before repair: setup WNS -719.1 ps, hold WNS -124.3 ps
   CTS fast before repair: setup WNS -106.3 ps, hold WNS -87.3 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1896 hold buffers.
   CTS slow after repair: setup WNS -262.7 ps TNS -88271.1 ps, hold WNS 9.6 ps
   CTS fast after repair: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 2.5 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_06``
     - ``wla_top_cts_07``
     - this run
   * - placed setup WNS at SS
     - -132.1 ps
     - -294.8 ps
     - -223.1 ps
   * - setup WNS / TNS at SS after repair
     - -199.7 / -155,887 ps
     - -330.3 / -294,040 ps
     - -262.7 / -88,271 ps
   * - hold WNS at SS / FF after repair
     - 4.0 / 5.2 ps
     - 12.1 / 3.0 ps
     - 9.6 / 2.5 ps
   * - hold buffers
     - 280
     - 2,354
     - 1,896

The four select registers cut the total negative slack after the tree to less than a third of ``wla_top_cts_07``'s, but the worst path is still about 60 ps behind ``wla_top_cts_06``, on the arbiter's paths that the wider block lengthened. The hold repair still adds six to eight times the buffers of ``wla_top_cts_06``. Neither was traced in this run. The global route of this database started in the same make, and its round-5 report held 301 of overflow (295 horizontal in the band), against about 1,450 in ``wla_top_place_29``'s and 93 in ``wla_top_grt_06``'s.
