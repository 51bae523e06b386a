Top placement with only the pure release port registers at their pins
=====================================================================

``make top-report`` in ``build/wla_top`` on commit ``de83f46``, as ``wla_top_place_09`` but with only the 96 ``rel_tag`` registers, which drive nothing but their ports, held in the channel's top rows. Detailed placement passed.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -408.6 ps TNS -437265.8 ps, hold WNS 39.7 ps
   REPORT fast setup WNS -47.0 ps TNS -465.6 ps, hold WNS -71.8 ps
   REPORT cells 68643 (no taps, no macros)

The worst paths now end at those ``rel_tag`` registers: the commit FIFO's head select and the release logic in the band (433 ps), then about 140 um up the channel through four buffers that take 870 ps at placement's estimate (192, 285 and 251 ps for the last three stages). Holding a port register at a pin 140 um from its logic needs either the logic beside it or a pipeline stage in the channel; the ``rel_*`` budget outside the top is 380 ps, so the plan's rule of a register next to the pin stands. The next change is an output stage for ``rel_*`` in the channel, one cycle later, which the acknowledgment-to-release figure (5 cycles, limit 6) can take. Not checked: global routing, the other modes, hold after a clock tree.
