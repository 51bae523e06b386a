Lane with register arrays mapped before synthesis, to global route
==================================================================

``make lane-final WLA_THREADS=8`` in ``build/wla_lane`` on commit ``1aa70d8``: the lane rebuilt from synthesis with ``flow/common/map_arrays.tcl`` (register arrays mapped to flip-flops word by word, so that the bank's registers keep their RTL names) and with the 4.5% outside minimum on the crossbar inputs in the flow's SDC. Floorplan, placement and back-end settings as in ``lane_route_09``. Synthesis to global route took 72 minutes.

Lines from this run::

   CTS slow before repair: setup WNS -105.2 ps, hold WNS -101.3 ps
   Hold pads: 457 cells on input port paths
   CTS slow after repair: setup WNS 5.8 ps TNS 0.0 ps, hold WNS 10.4 ps
   CTS fast after repair: setup WNS 116.5 ps TNS 0.0 ps, hold WNS 3.4 ps
   Total          2707244        935335           34.55%             0 /  0 /  0
   GRT slow: setup WNS -28.3 ps TNS -205.0 ps, hold WNS -23.5 ps TNS -357.6 ps
   GRT fast: setup WNS 97.7 ps TNS 0.0 ps, hold WNS -17.0 ps TNS -231.1 ps
   [INFO DRT-0199]   Number of violations = 29425.
   Command terminated by signal 9
   Elapsed time: 1:09:36[h:]min:sec. CPU time: user 28759.97 sys 387.11 (697%). Peak memory: 24635108KB.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lane_route_09``
     - this run
   * - setup WNS at SS after the tree
     - 7.9 ps
     - 5.8 ps
   * - hold WNS at FF after the tree
     - -18.5 ps
     - 3.4 ps
   * - global-route overflow
     - 0
     - 0
   * - setup WNS at SS at global route
     - -68.9 ps
     - -28.3 ps
   * - hold WNS at SS and FF at global route
     - -66.7 and -60.0 ps
     - -23.5 and -17.0 ps
   * - violations after the first detailed-routing pass
     - 31,275
     - 29,425

The outside minimum on the crossbar inputs let the hold pads and the global-route repair close most of the hold misses that ``lane_route_09`` kept, and setup at global route is 40 ps better. Detailed routing did not finish: in its second pass the kernel ended it (signal 9) at 24.6 GB, while the lane's ECO trial ran a detailed route of its own at about 25 GB beside it on the 48 GB machine. Two detailed routes of the lane do not fit side by side, so they must run one at a time. The global-route database (``5_1_grt.odb``) stands, and ``make lane-route`` resumes from it.
