Top placement with the commit-FIFO SRAMs under lane 3 again
===========================================================

A trial in a work folder of its own (ORFS steps from the floorplan to detailed placement at 4 threads, synthesis of ``wla_top_place_21``): the outline and band of ``wla_top_place_21``, with the commit-FIFO SRAMs ending under lane 3's east edge, 60 um west of the core's edge (``flow/wla_top/floorplan.tcl``). Held cells as in ``wla_top_place_21``.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -209.1 ps TNS -21546.9 ps, hold WNS 37.8 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -52.5 ps
   REPORT cells 59064 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_20`` (72.9 um band)
     - ``wla_top_place_21``
     - this run
   * - MBIST reset into the commit FIFO's MBIST copy
     - passes
     - -1,392.8
     - passes
   * - commit FIFO scan step into chain 7's lockup latch
     - -160.4
     - -279.0
     - -209.1
   * - lane 3's requests into the holding FIFOs and arbiter
     - -87.5
     - -138.9
     - -161.8
   * - arbiter into the destination selects
     - not listed
     - -125.4
     - -156.1
   * - destination selects into lanes 0 and 3
     - -86.5
     - -119.6
     - -134.4
   * - release flags into the commit FIFO's refill
     - -105.5
     - -232.4
     - -102.6
   * - flush sequencer and gather
     - -67.4
     - -189.1
     - -85.2
   * - endpoints below -47 ps
     - 544
     - 927
     - 604
   * - total negative slack
     - -14,600
     - -43,678
     - -21,547

With the SRAMs back under lane 3, the commit FIFO, release and flush paths return to about the figures of the 72.9 um band, and the MBIST path passes. The crossbar reads 40 to 75 ps worse than in ``wla_top_place_20``, since the lanes' pins now stand 27 um further from the crossbar region. These paths are left to the repair after the clock tree, where the buffering of placement is redone.
