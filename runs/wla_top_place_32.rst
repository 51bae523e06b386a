Top placement with the control unit's late selects moved ahead
==============================================================

``make -o lane-views-final top-report`` with ``TOP_THREADS=4`` on the routed lane's views (``lane_route_11``), in a working tree on ``710b38f`` with the control RTL changed for the paths of ``wla_top_place_30``. Synthesis took 3.4 minutes, the floorplan 20.0, global placement 23.5 and detailed placement 4.6. The bench passes with the same figures (63.43 B/cycle, 2.000 grants a cycle, 6 cycles), and a lockstep run of the 12 bench runs against the RTL of ``710b38f`` found no difference at any output from the first core reset on.

Cause and change
----------------

In ``wla_top_place_30`` the commit FIFO ranked its commits behind the input stage, so ``entry_valid`` passed the rank, the bank select and the write-data select before it reached the SRAMs and the bank heads (-218.2 ps). The input stage now holds each SRAM's one-hot route, its valid flag and the entry count, formed from the grants in front of the stage. The flush sequencer compared ``stripe`` with the oldest undone record in front of its issue (-136.6 ps). It now compares each of the four stripes that can come next with the undone LSN as that is registered, and keeps the flags and the stripe's lane one-hot in registers. The gather keeps its beat's lane one-hot as well. The reservation unit registers each lane's compare with the open segment's room in the round's first cycle, in carry-save form, instead of the room itself. The scoreboard adds one to the upper watermark bits ahead of the wrap. The scoreboard takes a reset copy of its own, each lane's MBIST broadcast register takes the lane's reset copy, and the commit FIFO and its MBIST copy take the control unit's copy through one more register. The request tags were registered outside the reservation unit, so that the register could stand between lane 0's pins and the tag ring.

The first start stopped in global placement with ``[ERROR FLW-0009] commit FIFO input stage: 153 cells found, 157 expected``: synthesis had named the valid and count registers after the ``batch_*`` wires that they drove. The RTL now uses the register names throughout.

Results
-------

From ``report_placed.log``::

   REPORT slow setup WNS -387.1 ps TNS -74938.7 ps, hold WNS 31.6 ps
   REPORT fast setup WNS 0.0 ps TNS 0.0 ps, hold WNS -61.0 ps
   REPORT cells 61948 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - worst path into (slack in ps, endpoints)
     - ``wla_top_place_30``
     - this run
   * - commit FIFO bank heads
     - -218.2 (68), from ``entry_valid``
     - -387.1 (131), from ``entry_count`` through the bypass flag
   * - commit FIFO second entries
     - -94.3 (49)
     - -320.1 (90), as above
   * - commit FIFO SRAM write data
     - -137.8 (69)
     - 118.7
   * - commit FIFO ``read_entry``, ``read_enable``, ``stored`` from ``head_bank``
     - -74.4, -86.9, -61.2
     - -204.8, -161.2, -127.7
   * - flush sequencer ``remaining``, ``stripe``, ``readable``, ``segment_end``
     - -136.6, -135.2, -121.7, -69.0
     - -15.7, 3.5, 14.5, 5.0
   * - scoreboard ``evt_ack_error``, from the control reset copy
     - -123.3
     - 275.3
   * - lane MBIST broadcast registers, from the MBIST reset copy
     - -122.9
     - 60.2
   * - lane 3's reset copy and ``u_control_reset``, from the synchronizer
     - -116.6, -107.0
     - -108.8, -106.9
   * - sealer ``in_use`` and ``age``
     - -27.9, -24.3
     - 100.4, 86.0
   * - scoreboard ``durable_upper``
     - -59.2
     - 24.0
   * - request tags into the reservation unit
     - -77.8 (pin into ``req_tag``)
     - -154.0 (96, ``request_tag`` into the tag ring)

The registered route removed the rank from the SRAM write data, but the head and second entries now wait on the bypass flag, which four gates form from ``entry_count``, ``stored``, ``read_count`` and ``buffer_count`` and which then drives the 304 selects of the four banks through a 330 ps buffer tree (``_2666_`` at 554 ps, ``_3393_`` at 1,150 ps). The paths from ``head_bank`` through the release's pop count into the FIFO's counter selects are between 60 and 130 ps worse than in ``wla_top_place_30``, on weak drivers (an ``INVx1`` of 143 ps and an ``OR3x1`` of 167 ps on the pop decode). The request register stood at x 359 um, 470 um short of the tag ring at x 829 um, with 552 ps to spare on its input side. The synchronizer stands at x 94 um at the reset pins, 800 um from lane 3's reset copy and ``u_control_reset``, so those two paths stay as they were. The crossbar's paths, which this change does not touch, read -346.3 ps and below.

Next: register the bypass flag a cycle ahead, for every pop count, in one copy for each bank, and put the request register back into the reservation unit (``wla_top_place_34``).

Not checked: the clock tree and routing of this placement, mutants and coverage on this RTL, and the scan shift check with the added registers.
