Top placement with the watermark copy off the core reset
========================================================

The flow and RTL of ``wla_top_place_27``, with the watermark copy's reset taken out: the copy follows the watermark and the retire flags, which are zero from the second edge of a core reset, so it needs none. The bench passes with the same figures (63.43 B/cycle, 2.000 grants a cycle, 6 cycles). Synthesis to the report took 40 minutes at 4 threads.

Timing of ``3_place.odb``::

   REPORT slow setup WNS -151.5 ps TNS -12953.2 ps, hold WNS 34.7 ps
   REPORT fast setup WNS 47.1 ps TNS 0.0 ps, hold WNS -56.3 ps
   REPORT cells 60162 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - worst path into (slack, ps)
     - ``wla_top_place_25``
     - ``wla_top_place_26``
     - ``wla_top_place_27``
     - this run
   * - flush sequencer
     - -132.8
     - -24.8
     - -33.5
     - 34.7
   * - release flags
     - -131.6
     - 203.4
     - -89.1
     - -60.4
   * - commit FIFO ``read_entry`` / ``stored``
     - -120.2 / -106.4
     - 53.6 / 50.9
     - -23.2 / -31.7
     - 25.3 / 54.4
   * - release group tags
     - -85.8
     - 192.1
     - 184.9
     - 154.0
   * - watermark copy
     - (no copy)
     - -216.2
     - -144.7
     - -25.3
   * - lane 0's crossbar source FIFO, from ``u_lane0``
     - -72.5
     - -47.9
     - -64.7
     - -151.5
   * - crossbar destination select into lane 0's ``xbi_*``
     - -92.4
     - -47.8
     - -96.1
     - -146.8
   * - endpoints below -47 ps
     - 138
     - 29
     - 126
     - 99

The flush sequencer now passes. The group tags pass with at least 154 ps in all three runs of the changed RTL, and the commit FIFO's counters pass in two of them and are within the target in the third (-31.7 ps). The release flags miss by 60.4 ps, from the watermark copy: its output again runs west before it turns east to the compares, and placement decides where the copy stands between the scoreboard and the bank heads. A held place for its 14 registers, about 200 um west of the commit FIFO's input stage, would fix both ends of it. That is a change of ``flow/wla_top/held_cells.tcl`` and was not tried.

The worst paths are again the crossbar's, between lane 0's pins and the crossbar region at the centre (-151.5 ps into the source FIFO, -146.8 ps into lane 0's ``xbi_*`` inputs). Neither their RTL nor the region has changed since ``wla_top_place_25``, and over four runs they range from -47.8 to -151.5 ps. They cross about 450 um of the band from a lane flop to a register with two or three gates of logic, so the spread is in the wires and their buffers, not in the logic.

Across the three runs of the changed RTL, the paths that it shortened stay short, and the placed WNS is set by the crossbar and the reset distribution, whose slack moves by about 100 ps from run to run with the same RTL and floorplan. The -47 ps target at placement is not met.

Not checked: the clock tree, hold after repair, and the other modes.
