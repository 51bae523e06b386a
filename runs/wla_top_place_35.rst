Top placement with both RTL changes and the clock balance to the lane's middle
=============================================================================

``make -o lane-views-final top-global-route TOP_THREADS=6`` in a build folder of its own, on the RTL of ``wla_top_place_33`` (crossbar) and ``wla_top_place_34`` (control unit, reset copies) together, with the balance target of ``wla_top_cts_09`` and the rest of the top's flow as in ``710b38f``. The RTL and the clock-tree script landed in ``3cc7c98``, after the lane's flow changes of ``lane_route_16``, whose split of enable groups at macros also reaches the top's scan stitch and was not in this run. The combined RTL passes the bench with the same figures (63.43 B/cycle, 2.000 grants a cycle, 6 cycles from acknowledgment to release). Synthesis took 3.6 minutes, floorplan 18.4, global placement 20.1 and detailed placement 4.7, beside the top's sign-off run. The figures below are from ``make top-report`` on ``3_place.odb`` and the path probe of ``wla_top_place_30``.

::

   REPORT slow setup WNS -215.3 ps TNS -39632.6 ps, hold WNS 35.0 ps
   REPORT fast setup WNS 41.1 ps TNS 0.0 ps, hold WNS -58.7 ps

.. list-table::
   :header-rows: 1

   * - worst path class (slack, ps)
     - ``wla_top_place_30``
     - this run
   * - lane 3's ``xbo_valid`` into the arbiter's entry clock gates
     - -223.1
     - gone (no clock gate sees a lane's valid)
   * - lane 3's ``xbo_valid`` into the arbiter's ``tail`` and ``waiting``
     - -181.0 / -218.5
     - -215.3 / -144.0
   * - the commit FIFO's bank heads and SRAM write data
     - -218.2 / -137.8
     - not under -100
   * - the arbiter's request masks into the masks, destinations and select copies (new registers)
     - not a class
     - -209.8 / -195.3 / -165.0 (198 endpoints)
   * - the flush gather's ``pick`` into ``flush_tdata``
     - -67.1
     - -181.5 (69 endpoints)
   * - the core reset synchronizer into the lane reset copies
     - -116.6
     - -167.2
   * - endpoints in classes under -100 / under -47 ps
     - 285 / 711
     - 441 / 625

The worst slack and the total are a little better than ``wla_top_place_30``, and fewer endpoints miss the -47 ps target, but more stand under -100 ps. The arbiter's worst paths now start at its new request-mask registers, and their depth was not traced in this run. The gather's output select, which neither change touched, lost 114 ps as the spread of global placement moved it. The core reset synchronizer stands by the reset pins at the west end, and its copies for lane 3 and the control unit are beyond one cycle of wire. The target of -47 ps is still missed by 168 ps.
