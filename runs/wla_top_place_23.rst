Top placement in the taller band with the commit FIFO's MBIST copy held
=======================================================================

``make -o lane-views top-report`` with the floorplan of ``wla_top_place_22`` (the 99.9 um band, the commit-FIFO SRAMs ending under lane 3), the commit FIFO's MBIST copy held beside its SRAMs, and the trunk script's step past tap cells. Synthesis to detailed placement took 55 minutes at 4 threads beside the lane's sign-off run.

Timing of ``3_place.odb`` (``flow/common/report_placed.tcl``, ``constraints/wla_top/func.sdc``, ideal clocks)::

   REPORT slow setup WNS -362.5 ps TNS -77494.1 ps, hold WNS 39.8 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -52.6 ps
   REPORT cells 59796 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - path (worst slack, ps)
     - ``wla_top_place_22``
     - this run
   * - flush sequencer's pointers through the segment length queue
     - -85.2
     - -362.5
   * - scoreboard into the release flags
     - not listed
     - -338.8
   * - release credit into the commit FIFO's refill
     - -102.6
     - -245.4
   * - lane 3's flush links into the gather slots (350 endpoints)
     - about -70
     - -218.0
   * - endpoints below -47 ps
     - 604
     - 1,302

The MBIST path passes, but this placement is worse than the trial with the same floorplan. The sequencer's issue and egress pointers read the segment length queue in the cycle that uses it, and the queue, left out of the flush control block, now stood apart from both (-362.5 ps). The queue and its clock gates join the block for the next run (334 registers, ``flow/wla_top/held_cells.tcl``). The scoreboard and release paths move by more than 100 ps between runs of nearly the same floorplan, so they need a hold of their own as well; that is not done yet.

The global route of this placement is recorded in ``wla_top_grt_03`` and its clock tree in ``wla_top_cts_04``.

A trial with the queue in the block (``wla_top_place_24``, in a work folder of its own from this run's floorplan) read -349.0 ps and TNS -79,548 ps with 1,349 endpoints below -47 ps. The queue no longer limits, but the same paths stay about 250 ps short (the gather's lane register into the sequencer's stripe and count, -260.6 ps), and the release flags into the commit FIFO's refill moved apart instead (-349.0 ps), with the commit entries into the bank heads at -248.8 ps. In the taller band the release, scoreboard and commit FIFO drift between runs, and the flush gather's control and beat select stand apart from the held block, so these groups need regions of their own.
