Top placement with the release credit loop and the crossbar head registers
==========================================================================

``make -o lane-views top-report`` in ``build/wla_top`` on commit ``ae211c9``, with the lane views written after the lane's clock tree (the same views as ``wla_top_place_11``). Two RTL changes since ``wla_top_place_11``: the band takes the port stage's credit into a register of its own before its pop decision (credit loop with a skid entry at the port, design review E4), and each crossbar source bus is driven straight from the head register of a holding FIFO, with the holding pointers one-hot (E5). The port stage now has 567 cells, packed into the channel's top 11.07 um.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -510.6 ps TNS -254429.4 ps, hold WNS 39.7 ps
   REPORT fast setup WNS 21.7 ps TNS 0.0 ps, hold WNS -77.7 ps
   REPORT cells 68726 (no taps, no macros)

Worst setup slack at SS by path class, from a script of ``find_timing_paths`` on the same database, first with the platform's average wire resistance as the flow uses it, then with the mean of M4 and M6, on which the plan routes the nets that cross the strip (without new repeaters):

.. list-table::
   :header-rows: 1

   * - paths
     - ``wla_top_place_11``
     - ``wla_top_place_12``
     - same, M4/M6 wire
   * - release, port stage to band (``group_taken``, now the credit)
     - -573.5 ps
     - +219.9 ps
     - +289.3 ps
   * - release, band to port stage
     - not taken
     - -159.5 ps
     - +27.9 ps
   * - crossbar bus into lane 3's pins from below lane 0
     - -374.4 ps
     - -177.9 ps
     - not taken
   * - crossbar bus, worst into any lane pin
     - not taken
     - -317.6 ps
     - -241.4 ps
   * - lane 3's ``xbo_valid`` into lane 0's arbiter copy
     - not taken
     - -510.6 ps
     - -332.6 ps
   * - lane 3's other request bits into lane 0's arbiter copy registers
     - not taken
     - -397.2 ps
     - -207.0 ps
   * - endpoints below -47 ps
     - not taken
     - 1,500
     - 852

The release is closed at the band: the worst path out of the port stage now has 219.9 ps to spare. The crossbar bus starts at a register and gained 196 ps on the crossing path. What remains is the strip itself. The worst path is the request that lane 3 sends to lane 0's arbiter copy: 238.6 ps of the lane's output arc, ten repeaters over about 950 um (about 790 ps on the average wire, some stages 120 to 180 ps where the repeaters stand far apart), and six gates of the arbiter's ready logic (127 ps). Request bits that go straight into a register D pin still miss by 397 ps. With M4/M6 wire the misses shrink by 130 to 180 ps but stay.

The top therefore misses the placement target (-47 ps). Two structural steps follow: a register stage in the middle of the strip for the requests and the bus between the far lanes, with the arbiter copies and credits following the extra cycle, and a global-route layer assignment that keeps the crossing nets on M4 and M6, with the placement estimate set to match. Neither was run here. The FF hold misses (-77.7 ps) are left to repair after the clock tree.
