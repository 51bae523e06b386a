Top clock tree and repair on the routed lane's views
====================================================

The clock tree stage of ``make top-global-route`` at commit ``9dc80fd``, on ``wla_top_place_25``. The trees now get no non-default rule (``-apply_ndr none``). The stage took 21.0 minutes at 4 threads, against 32.7 in ``wla_top_cts_04``. The trunk script still copies each flush gather slot's clock gate once for each tap that its registers reach (four or five gates each).

From ``4_1_cts.log``::

   Clock tree: balance round 0, target 748.7 ps at SS, 260 pads ... round 5, 0 pads
   CTS slow before repair: setup WNS -967.0 ps, hold WNS -114.0 ps
   CTS fast before repair: setup WNS 0.0 ps, hold WNS -69.8 ps
   [INFO RSZ-0038] Inserted 7569 buffers in 6678 nets.
   [WARNING RSZ-0062] Unable to repair all setup violations.   (3,098 endpoints, -178.5 ps at the end)
   [INFO RSZ-0032] Inserted 381 hold buffers.
   CTS slow after repair: setup WNS -209.4 ps TNS -151762.8 ps, hold WNS 9.3 ps
   CTS fast after repair: setup WNS -29.2 ps TNS -29.2 ps, hold WNS 4.7 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_04`` (lane views after the lane's tree)
     - this run (routed lane views)
   * - setup WNS / TNS at SS after repair
     - -219.3 ps / -136,993 ps
     - -209.4 ps / -151,763 ps
   * - hold WNS at SS / FF after repair
     - 9.9 / -25.1 ps
     - 9.3 / 4.7 ps
   * - hold buffers
     - 2,129
     - 381

Hold now passes at both corners in the flow's view, with a sixth of the hold buffers. Setup repair stops at -178.5 ps on 3,098 endpoints. The worst are the crossbar's source slot clock-gate enables and the crossbar data into lane 0's ``xbi_data`` pins, which cross the strip from the arbiter region, and the commit FIFO's scan-enable pins early in the repair. The stage's skew report shows a crossbar source register clocked 887.7 ps after the edge at SS, later than the balance target of 748.7 ps, which the balance rounds only pad towards and cannot lower. Why TNS grew while the worst path improved was not traced in this run.
