Top placement with the watermark copy off the start load
========================================================

The flow and lane views of ``wla_top_place_26``, with three RTL changes after it:

- The watermark copy moves into ``wla_control`` (``u_watermark_copy``) and loads the scoreboard's watermark bits after retirement without the start LSN. An assertion checks that it equals the watermark whenever a commit entry waits.
- The gather judges each beat once for each lane that it could start at, and the lane register only selects the result, so the slot release reaches the sequencer through fewer gates.
- The arbiter forms each source's next ready for every outcome of the take and the grant, so ``xbo_valid`` from the lane's pin only selects.

The bench passes with the same figures, and the side-by-side simulation against the RTL of ``0a827f9`` gives the same outputs in all twelve runs. Synthesis to the report took 48 minutes at 4 threads.

Timing of ``3_place.odb``::

   REPORT slow setup WNS -316.7 ps TNS -18107.9 ps, hold WNS 39.5 ps
   REPORT fast setup WNS -96.1 ps TNS -96.1 ps, hold WNS -57.6 ps
   REPORT cells 60463 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - worst path (slack, ps)
     - ``wla_top_place_25``
     - ``wla_top_place_26``
     - this run
   * - into the flush sequencer
     - -132.8
     - -24.8
     - -33.5
   * - into the release flags
     - -131.6
     - 203.4
     - -89.1 (from the watermark copy)
   * - into the commit FIFO's ``stored``
     - -106.4
     - 50.9
     - -31.7
   * - into the release group tags
     - -85.8
     - 192.1
     - 184.9
   * - into the egress data
     - -80.9
     - 28.8
     - 15.1
   * - release port register to ``rel_tag[58]``
     - met
     - met
     - -316.7
   * - core reset into the watermark copy
     - (no copy)
     - (no copy)
     - -144.7
   * - crossbar destination select into lane 3's ``xbi_*``
     - -63.5
     - -37.1
     - -133.9
   * - MBIST reset copy into the controller
     - -101.6
     - -70.0
     - -125.2
   * - arbiter, from the lanes' ``xbo_valid``
     - -42.8
     - -148.4
     - -107.6

The logic that the RTL changes shortened stays within the target or passes. The flush sequencer, the commit FIFO's counters and the egress data move by 10 to 80 ps between the two runs, and the group tags keep about 190 ps. The rest moved with the placement, and most of it is outside the logic that changed.

- ``rel_tag[58]`` misses by 316.7 ps because its port buffer stands at x 326 um, 279 um west of its pin in the channel at x 605 um. Its path runs 260 ps on one wire along the channel's top rows, which the held release port stage fills. The release port RTL has not changed.
- The watermark copy reset its register through an AND gate that placement put beside the scoreboard, at the far end of the control reset's tree (-144.7 ps). The copy needs no reset, since it follows the watermark and the retire flags, which are zero from the second edge of a core reset, so the next run leaves it out.
- The copy's output first runs 300 um west to a buffer at x 571 um and back again before its compare (-89.1 ps). Its registers stand at x 890 to 907 um in both runs, so the detour is in the buffering that placement put on the net, which has not been traced.
- The crossbar's destination data, the MBIST reset copy and the lanes' requests into the arbiter cross up to 450 um of the band and move by up to 100 ps from one run to the next, with the crossbar region, the arbiter block and their RTL unchanged between ``wla_top_place_25`` and ``wla_top_place_26``.

Not checked: the clock tree, hold after repair, and the other modes.
