Lane from synthesis on the RTL with the record port's reset copy
================================================================

``make lane-final WLA_THREADS=8`` in a new build (the machine's cache was empty), RTL of ``54083a9``: the lane's ``rec_tready`` passes its gate with ``u_port_reset``, a reset copy beside the record pins that ``rst_sync_n`` clears asynchronously, instead of with ``rst_sync_n`` itself. The stage after global routing no longer sets ``rec_tready`` aside, and its repairs aim 30 ps above the limit (``GRT_SETUP_SLACK_MARGIN``, flow of ``a03e775``).

A first attempt, with the 30 ps margin for every stage, was stopped at the start of detailed routing: its global route missed setup by 108.2 ps at SS on the flush read data (``u_bank/read_bank`` through the four read links into ``u_bank/flr_data[101]``), whose launch register sits 135 ps later on the register tree than the capture register and whose select net gained 150 ps over its placement estimate. Its placement turned out the same as the second run's (the floorplan's repair finds no violation at either margin), so the margins moved to the front end's settings and the tree's repair went back to 10 ps; the global route of the second run then read -109.6 ps on the same paths.

Tree and global route
---------------------

::

   CTS slow after repair: setup WNS 4.7 ps TNS 0.0 ps, hold WNS 10.0 ps
   CTS fast after repair: setup WNS 130.8 ps TNS 0.0 ps, hold WNS -4.3 ps
   Total          2705997        896156           33.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 632964 um
   GRT slow after the second repair: setup WNS -109.6 ps, hold WNS -8.2 ps
   GRT fast after the second repair: setup WNS 114.5 ps, hold WNS -27.2 ps
   GRT slow: input ports against the mean, hold 204.9 ps at u_port_reset/q$_DFF_PN0_/RESETN, setup 223.6 ps at u_port_reset/q$_DFF_PN0_/RESETN
   GRT: test enables, worst slew 137.1 ps at u_ingress/g_entry[1].u_gate/u_icg/SE, 0 pins over 200 ps
   GRT: register clock pins, worst slew 67.1 ps at u_done/g_snapshot[12].value[81]$_DFF_P_/CLK, 6 pins over 60 ps
   GRT: 1278 port registers, worst -35.8 ps off the mean, 0 over 47.15 ps
   GRT slow: rec_tready setup 252.0 ps
   GRT fast: rec_tready setup 388.5 ps
   Design area 20113 um^2 56% utilization.

``rec_tready`` now meets with 252.0 ps at SS on global-route parasitics, where ``lane_route_25`` read -57.1 ps, and the reset copy's recovery from ``rst_sync_n`` has 223.6 ps. The global route has no overflow. The stage took 32.5 minutes. Setup at SS is -109.6 ps on the flush read data, against -25.2 ps elsewhere than ``rec_tready`` in ``lane_route_25``; the detailed route was started on it to have a routed lane of this RTL in the session.

Detailed route and final stage
------------------------------

``lane-route`` on 12 threads: 78.0 minutes, peak 26.5 GB, no violation after seven passes::

   [INFO DRT-0199]   Number of violations = 26500.
   [INFO DRT-0199]   Number of violations = 4031.
   [INFO DRT-0199]   Number of violations = 2913.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

``lane-final`` (3.9 minutes), on parasitics extracted at each corner::

   FINAL slow: setup WNS -71.6 ps TNS -2306.1 ps, hold WNS -14.9 ps TNS -382.0 ps
   FINAL fast: setup WNS 126.0 ps TNS 0.0 ps, hold WNS -22.6 ps TNS -3312.4 ps

The flush read data recovered in detailed routing; the worst path at SS is again the packer's ``sent_valid`` into the done tracker's snapshot registers (``lane_signoff_05``). Picture: ``runs/lane_final.png`` (``make lane-image-final``). Views for the top: ``make lane-views-final`` (3.0 minutes), one corner a session.
