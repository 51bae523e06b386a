Top placement with one crossbar arbiter
=======================================

``make -o lane-views top-report`` in ``build/wla_top`` on commit ``8417e7a``: one crossbar arbiter in place of the four copies (design review E7), the commit entries registered at the commit FIFO's input, the reservation unit and the sealer in a region at the centre, the lockup latches at their cfg flops, and the crossbar still placed freely. Lane views of the clock-tree lane (``lane_views_s7d``), 4 threads.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -482.7 ps TNS -99576.5 ps, hold WNS 39.6 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -80.9 ps
   REPORT cells 60265 (no taps, no macros)

Worst slack by start and end unit (ps):

.. list-table::
   :header-rows: 1

   * - path
     - ``wla_top_place_14``
     - this run
   * - inside the arbiter (holding pointers to credits)
     - (copies)
     - -482.7
   * - arbiter to the destinations' selects
     - (copies)
     - -432.0
   * - source bus into lane 3's and lane 0's ``xbi_*``
     - -205.9
     - -221.5
   * - reservation unit to the sealer
     - -600.3
     - -200.3
   * - core-side enable into the reservation unit
     - not among the worst
     - -190.9
   * - commit entries into the commit FIFO
     - -418.8
     - -181.6 (from the new input stage)
   * - scan lockup latch to the register file
     - -392.5
     - passes

The tail-loop region and the FIFO's input stage took their paths from -600.3 and -418.8 ps to -200.3 and -181.6 ps, and the lockup latches at their cfg flops closed the scan steps. The total negative slack halved. The crossbar did not gather at the centre by itself: each holding FIFO stayed beside its own lane (medians at x 183, 399, 678 and 923 um), where its 265 input wires come from, and the single arbiter spread between them over 420 um (its holding pointers from x 236 to 657 um), so its own paths, ten gates with three long wires, missed by 482.7 ps. The core-side ``enable`` flop stands near the register file, 250 um from the reservation unit's grant logic.

Fixes for the next run: the arbiter, the four holding FIFOs and the acknowledgment registers in an exclusive region at the centre above the tail loop, and the reservation unit takes ``enable`` through a register of its own (grants start and stop one cycle later, which the bench does not see: 63.43 B a cycle, 2.000 grants a cycle, 6 cycles).
