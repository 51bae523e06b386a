Lane global route with setup to rec_tready set aside for the repairs, and detailed route
=========================================================================================

``make lane-route WLA_THREADS=8 LANE_ROUTE_THREADS=12`` in the main build at ``9815e42``, on the tree of ``lane_route_23`` (a copy of each register clock gate in the slices of its registers, no gated net across the SRAM row). The hook before the global route sets setup to ``rec_tready`` aside with a false path for the stage's repairs, and the hook after it removes the false path before the flow writes ``5_1_grt.sdc``.

Global route
------------

The stage took 28.4 minutes on 8 threads::

   Global route: 589 nets into hold pads kept from the flow's repair
   Global route: setup to rec_tready set aside for the repairs
   Total          2706308        903255           33.38%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 627385 um
   [INFO GRT-0303] Global routing runtime = 00:03:52
   [INFO RSZ-0038] Inserted 717 buffers in 415 nets.
   [INFO RSZ-0094] Found 520 endpoints with setup violations.
       final | 175 | 661 | 66 | 10 | 23 | +0.0% | -47.163 | -2560.4 | -198.6 | 12 | u_bank/mismatch\[6\]$_DFF_P_/D
   [INFO RSZ-0046] Found 2460 endpoints with hold violations.
       final |  59 | 247 |  0 | +0.3% | -15.905 | -1540.438 | incoming_data[100]$_DFF_P_/D
   GRT slow after the second repair: setup WNS -25.2 ps, hold WNS -18.4 ps
   GRT fast after the second repair: setup WNS 110.3 ps, hold WNS -27.7 ps
   GRT round 1: 9 pads, hold WNS -18.4 ps, setup WNS -25.2 ps
   GRT slow: input ports against the mean, hold 22.8 ps at incoming_data[100]$_DFF_P_/D, setup -3.5 ps at u_bank/read_row_first[7]$_DFF_P_/D
   GRT fast: input ports against the mean, hold -11.3 ps at incoming_data[100]$_DFF_P_/D, setup 105.7 ps at incoming_valid[2]$_SDFF_PN0_/D
   GRT: test enables, worst slew 131.9 ps at u_ingress/g_entry[0].u_gate/u_icg/SE, 0 pins over 200 ps
   GRT: register clock pins, worst slew 70.3 ps at u_done/g_snapshot[12].value[104]$_DFF_P_/CLK, 8 pins over 60 ps
   GRT: 1276 port registers, worst -33.5 ps off the mean, 0 over 47.15 ps
   GRT slow: rec_tready setup -57.1 ps, set aside in the repairs
   GRT slow: setup WNS -57.1 ps TNS -106.8 ps, hold WNS 7.6 ps TNS 0.0 ps
   GRT fast: setup WNS 17.4 ps TNS 0.0 ps, hold WNS -15.9 ps TNS -1534.9 ps
   Design area 20015 um^2 56% utilization.

The flow's repairs ran to their end for the first time on this RTL. Setup at SS is -57.1 ps on ``rec_tready`` (the path set aside, from ``rst_sync_n`` at the south pins through the port gate to the north pins) and -25.2 ps on two framer grant gate enables, which now drive the gates' copies too; TNS -106.8 ps. Hold at SS is met; at FF 2,460 endpoints missed after the route, and the hold repair left -15.9 ps on the crossbar input registers (``incoming_data``), -11.3 ps against the mean as sign-off reads them. The hook's input pads placed only 9 cells in two rounds for 480 input paths under 20 ps of hold, since its rule keeps each pad off a path without the setup margin. The clock pins of 8 snapshot registers stand over 60 ps of slew.

The tree's delay chains balance the register tree against the gated trees: the register tree of ``u_done`` passes 14 delay buffers after its channel buffer, and the snapshot gates (``ICGx1``) drive 15.9 fF at 102 ps of slew at FF on placement estimates.

Detailed route
--------------

The stage ``lane-route`` ran on 12 threads (``LANE_ROUTE_THREADS=12``) in 142.0 minutes, with a peak of 26.0 GB::

   [INFO DRT-0199]   Number of violations = 26779.
   [INFO DRT-0199]   Number of violations = 4186.
   [INFO DRT-0199]   Number of violations = 3084.
   [INFO DRT-0199]   Number of violations = 153.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Elapsed time: 2:21:38[h:]min:sec. CPU time: user 93276.35 sys 931.23 (1108%). Peak memory: 25954360KB.

The router ended with no violation after five passes, against seven passes and 3.5 hours on 8 threads for ``lane_route_17``. The final stage and sign-off follow on this database.

Final stage
-----------

``make lane-final WLA_THREADS=8`` (5.3 minutes): fill, the final report with parasitics extracted at each corner, and the GDS. A first make of this stage started the detailed route again, since the route's thread count is part of its stage digest and defaulted to ``WLA_THREADS``; it was stopped after two minutes without touching the routed database, the route's stamp was written again for the inputs that made it, and the default is now 12. The flow's report on the extracted parasitics::

   FINAL slow: setup WNS -58.5 ps TNS -1916.9 ps, hold WNS -12.9 ps TNS -979.9 ps
   FINAL fast: setup WNS 24.7 ps TNS 0.0 ps, hold WNS -26.3 ps TNS -3092.6 ps

Picture of the routed lane: ``runs/lane_final.png`` (``make lane-image-final``). Sign-off on this database is ``lane_signoff_04``.
