Top clock tree on the placement of wla_top_place_39
===================================================

The flow's clock-tree stage (``do-4_1_cts``) on the placed database of ``wla_top_place_39``, in its build folder at 4 threads, with the tree script and repair of ``dfd72e0``. New cells that the balance rounds and the repair put inside the two exclusive regions now join the regions' groups before each legalization. The stage took 39 minutes.

::

   Clock tree: latest sink 682.2 ps at SS, lane middle 406.0 ps
   Regions: 36 / 76 / 19 new cells joined ... (balance rounds 1 to 3)
   CTS slow before repair: setup WNS -941.5 ps, hold WNS -68.6 ps
   [INFO RSZ-0051] Resized 2422 instances: 809 up, 0 up match, 0 down, 1613 VT
   [INFO RSZ-0032] Inserted 1101 hold buffers.
   Regions: 1754 new cells joined the groups of their exclusive regions
   CTS slow after repair: setup WNS -257.4 ps TNS -10463.3 ps, hold WNS 10.5 ps
   CTS fast after repair: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -20.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_cts_10``
     - this run
   * - setup WNS / TNS at SS after repair (ps)
     - -225.8 / -38,425
     - -257.4 / -10,463
   * - hold WNS at FF after repair (ps)
     - -24.2
     - -20.4
   * - hold buffers
     - 1,735
     - 1,101

A path probe with the tree's own wire estimate (M5 and M6) read the register clock pins between 600 and 734 ps, against the target of 682.2 ps, and sorted the endpoints under -47 ps into these classes:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ps)
     - endpoints
   * - lane 3's ``flr_valid`` into the clock-gate enables of its landing slots in the flush gather (the trunk's copies of each gate)
     - -257.4
     - 53
   * - ``flush_tready`` into the skid and egress clock-gate enables
     - -93.3 / -66.4
     - 2
   * - lane 3's ``flr_valid`` into the gather's ``full`` flags and landing pointer
     - -73.1
     - 3
   * - the holding FIFOs' head registers into lane 0's ``xbi_data``
     - -63.7
     - 7

Lane 3's ``flr_valid`` leaves the lane 551 ps after its clock pin, crosses up to 430 um of the band and enables gates that are clocked ahead of their registers. The gather now forms those enables from registers alone (``946b513``): the unit at a slot's landing pointer loads in every cycle unless the slot is full, and no beat reads that unit before it lands. A register stage on the lanes' return was tried first and lowered the flush rate to 56.55 B/cycle, since the gather's two slots a lane no longer covered the longer read loop. The skid register's gate no longer waits for ``flush_tready`` (``244a3dc``). The bench passes with the same figures after both. The egress gate still sees ``flush_tready``, since the egress register must hold a beat that waits.
