Lane global routing with hold pads on the crossbar inputs
=========================================================

``make lane-views-final`` at 8 threads in ``build/wla_lane`` on commit ``25bea54`` (stages through global routing), after ``lane_route_07``. Three changes since ``lane_route_06``: the crossbar inputs keep 75% of the period outside (``lane_clock_01``), each scan chain starts and ends at the flops nearest its pins, and ``flow/common/cts_repair.tcl`` pads the input port paths that ``repair_timing`` leaves short with hold cells sized to the miss. Global routing runs up to 60 rounds and may go on past a few overflows.

``lane_route_07`` was the same run before the pads and the longer routing: it stopped in global routing with 46 overflows (33 on M4) after 30 rounds, ``GRT-0116``.

Lines from the stages::

   Hold pads, round 0: 467 cells, hold WNS -18.7 ps, setup WNS 10.0 ps
   CTS slow after repair: setup WNS 7.9 ps TNS 0.0 ps, hold WNS -2.2 ps
   CTS fast after repair: setup WNS 118.5 ps TNS 0.0 ps, hold WNS -18.5 ps
   Total          2707102        940837           34.75%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 1452 hold buffers.
   GRT slow: setup WNS -62.8 ps TNS -349.9 ps, hold WNS -28.1 ps TNS -703.3 ps
   GRT fast: setup WNS 82.2 ps TNS 0.0 ps, hold WNS -45.8 ps TNS -5826.7 ps

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - setup WNS SS
     - hold WNS SS
     - hold WNS FF
     - worst hold endpoints
   * - ``lane_route_06``
     - 0
     - -493.5 ps (``scan_out[7]``)
     - -119.8 ps
     - -106.0 ps
     - ``incoming_data[*]``
   * - ``lane_route_08``
     - 0
     - -62.8 ps (an SRAM clock gate's enable)
     - -28.1 ps
     - -45.8 ps
     - ``incoming_data[*]`` at FF

The scan ports no longer limit setup. The worst setup paths now end at the enable of the SRAM clock gates and the address pins of the SRAM at position 0 of each bank, functional paths that met after the tree (7.9 ps) and lost 70 ps to global-route parasitics. The crossbar inputs' hold miss fell from 120 to 46 ps, and it is now worst at FF. The pads were sized at SS only, so their delay at FF is the likely cause; this was not traced path by path. Global routing's setup repair also removed 326 buffers, and whether pads were among them was not checked.

Next: size the pads at both corners (their delay at FF is the binding one) and keep them out of setup repair's reach, and give the SRAM enable and address paths their margin before the tree. Detailed routing started from this database (``make lane-route``): 30,636 violations after its first pass, which took 41.6 minutes at 8 threads and 23.5 GB (``lane_route_06``'s database had 23,141). The run was stopped in its second pass at the end of the session.
