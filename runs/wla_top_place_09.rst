Top placed through detailed placement
=====================================

``make top-report`` in ``build/wla_top`` on commit ``a7902e3`` and the keep-out change of this record, with the lane views of ``lane_route_06`` (crossbar inputs on flops at the lane pins, 85% of the period outside). The top RTL has the merged crossbar (three holding entries, registered ``xbo_ready``) and four copies of each source's select.

Synthesis: 50,189 cells in sign-off's count (``signoff run --only lock,size``, PASS against 51,000).

Detailed placement passed its own check once the keep-out over the commit-FIFO SRAMs was lifted before resizing. With it, the legalizer had failed::

   [WARNING DPL-0004] Placed in rows check failed (342).
   [ERROR DPL-0033] detailed placement checks failed.

on the taps and end caps under the keep-out, whose rows it takes as missing. ``flow/wla_top/scan_stitch.tcl`` now removes the keep-out, which only global placement needs.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -538.3 ps TNS -441952.5 ps, hold WNS 39.8 ps
   REPORT fast setup WNS -20.0 ps TNS -168.7 ps, hold WNS -70.7 ps
   REPORT cells 68571 (no taps, no macros)
   REPORT flavour SL         0   0.0%

The worst path is the release unit's own state: ``rel_valid[0]`` to ``rel_valid[1]``, 1,408 ps. Holding every release port register at its pin had put ``rel_valid``, which is also the release's state, in the channel's top rows, so the release loop ran down the 140 um channel and back. Only registers that drive nothing but their port (the 96 ``rel_tag`` bits) are held at the pins now; ``rel_valid`` needs an output copy of its own, which is an RTL change that was not made.

The picture (``runs/wla_top_place.png``) shows the fenced slices under each lane and the centre units between lanes 1 and 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wla_top_place_08`` (resized)
     - This run (detailed placement)
   * - Setup WNS at SS
     - -511.0 ps
     - -538.3 ps (release loop)
   * - Setup TNS at SS
     - -810,177 ps
     - -441,953 ps
   * - Setup WNS at FF
     - -172.2 ps
     - -20.0 ps
   * - Detailed placement
     - failed on one repeater
     - passed

Not checked: congestion at global route, the other modes, hold after a clock tree.
