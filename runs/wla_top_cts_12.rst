Top clock tree on the placement of wla_top_place_40
===================================================

The flow's clock-tree stage on the placed database of ``wla_top_place_40`` (RTL of ``244a3dc``, flow of ``0355405``), in its build folder at 4 threads. The flush gather's landing and skid gates no longer see a late enable, and placement left 100 ps of margin where it could.

::

   CTS slow before repair: setup WNS -537.5 ps, hold WNS -68.5 ps
   [INFO RSZ-0051] Resized 1748 instances: 575 up, 6 up match, 0 down, 1167 VT
   [INFO RSZ-0032] Inserted 1257 hold buffers.
   CTS slow after repair: setup WNS -64.7 ps TNS -545.7 ps, hold WNS 11.0 ps
   CTS fast after repair: setup WNS 40.4 ps TNS 0.0 ps, hold WNS -22.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_11``
     - this run
   * - setup WNS / TNS at SS after repair (ps)
     - -257.4 / -10,463
     - -64.7 / -546
   * - hold WNS at FF after repair (ps)
     - -20.4
     - -22.1
   * - hold buffers
     - 1,101
     - 1,257

A path probe with the tree's own wire estimate (M5 and M6) finds four endpoint classes under -47 ps: lane 0's ``xbo_valid`` into the arbiter's head destinations and ready (-58.4 and -54.6 ps, four endpoints), and ``flush_tready`` into the egress and header clock-gate enables (-57.8 and -47.3 ps). Both kinds cross from a pin to the centre in one cycle, lane 0's valid over about 450 um. Hold at FF misses by 22.1 ps after the repair (RSZ-0064), as in the runs before, and was not traced.
