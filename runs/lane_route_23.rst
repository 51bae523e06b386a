Lane tree with a copy of each gate in the slices of its registers: global route
================================================================================

``make lane-route WLA_THREADS=8 LANE_ROUTE_THREADS=12`` in the main build at ``37ab253``, from the placement of ``lane_route_18``. The tree stage now gives a register clock gate a copy in each slice where a group of its registers stands at the SRAM row's height away from the gate (``flow/wla_lane/cts.tcl``).

Tree
----

::

   Clock slices: 47 register clock gates moved into the slice of most of their sinks
   Clock slices: 24 register clock gate copies for registers at the row's height in another slice than their gate's
   CTS slow after repair: setup WNS 7.0 ps TNS 0.0 ps, hold WNS 7.7 ps
   CTS fast after repair: setup WNS 82.5 ps TNS 0.0 ps, hold WNS -7.6 ps

A script that lists the clock nets whose driver and a load stand in different pin channels inside the row's height (the one of ``lane_route_19``) finds none apart from the four SRAM clock pins on the row's inner edges, against 16 before. Setup and hold after the tree are within a picosecond or three of ``lane_route_19``'s tree. A trial that copied a gate for every other slice of its registers, in the south strip too, made 86 copies and was dropped for this one.

Global route
------------

::

   [INFO GRT-0102] Start extra iteration 14/60
   M2              627965        257606           41.02%             0 /  0 /  0
   Total          2706308        900503           33.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 620101 um
   [INFO GRT-0303] Global routing runtime = 00:04:25
   [INFO RSZ-0038] Inserted 688 buffers in 393 nets.
   [INFO RSZ-0094] Found 516 endpoints with setup violations.
          0* |  0 |   0 |  0 |  0 |  0 | +0.0% | -384.518 | -7049.8 | -35143.7 | 516 | u_bank/flr_data\[103\]$_DFFE_PP_/D
       1035* | 139 | 522 | 77 | 14 | 12 | +0.0% |  -57.182 | -2966.6 |  -1203.5 | 516 | u_framer/g_grant\[7\].u_gate/u_icg/ENA
       1040* | 139 | 524 | 78 | 14 | 13 | +0.0% | -104.124 | -3018.4 |  -1255.2 | 516 | rec_tready
   [ERROR DRT-9419] Inst clkload597 not found in insts_set_
   [WARNING EST-0165] Exception during parasitic update: DRT-9419.

With no gated net across the row, the router removed its overflow in 14 extra rounds instead of 77, in 4.4 minutes instead of 28.7, with 4% less wire (620,101 um against 647,370). The flow's slew repair took a few minutes instead of about half an hour. The setup repair started at -384.5 ps on 516 endpoints, now on the flush read link's data registers (``flr_data``) rather than in the framer, and reached -57.2 ps. At move 1040 it turned to ``rec_tready`` again, as in ``lane_route_22``, and OpenROAD stopped with DRT-9419 on a tree load cell during the parasitic update. The stage wrote no database.

``rec_tready`` is the ingress register gated by ``rst_sync_n`` next to the pins, so its path crosses the lane from its south pins to its north pins in the 40% of the period that the record port's and the reset's budgets leave. The hook scripts now keep the repairs off that path's seven nets and report it at the hook's end (``lane_route_24``).
