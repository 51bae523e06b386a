Top placement with the commit FIFO's bypass flag registered
===========================================================

The flow of ``wla_top_place_32`` (``make -o lane-views-final top-report``, ``TOP_THREADS=4``, the routed lane's views of ``lane_route_11``), with two changes to its RTL. Synthesis took 2.8 minutes, the floorplan 19.8, global placement 23.6 and detailed placement 4.9. A lockstep run of the 12 bench runs, at two seeds, against the RTL of ``710b38f`` found no difference at any output from the first core reset on.

Cause and change
----------------

In ``wla_top_place_32`` the commit FIFO's head and second entries waited on the bypass flag, which four gates formed from the FIFO's counters and which then drove the 304 selects of the four banks (-387.1 ps). The flag is now formed a cycle ahead for each pop count from zero to four, from the next counters and the arriving commits, the pop count selects one, and it is kept in five registers, one for each bank and one for the counters. The request tags take their register inside the reservation unit again, because left free that register stood 470 um short of the tag ring (-154.0 ps in ``wla_top_place_32``).

Results
-------

From ``report_placed.log``::

   REPORT slow setup WNS -231.2 ps TNS -25212.5 ps, hold WNS 35.2 ps
   REPORT fast setup WNS 38.7 ps TNS 0.0 ps, hold WNS -58.9 ps
   REPORT cells 61383 (no taps, no macros)

.. list-table::
   :header-rows: 1

   * - worst path into (slack in ps)
     - ``wla_top_place_30``
     - ``wla_top_place_32``
     - this run
   * - setup WNS / TNS at SS
     - -223.1 / -41,989
     - -387.1 / -74,939
     - -231.2 / -25,213
   * - commit FIFO bank heads / second entries
     - -218.2 / -94.3
     - -387.1 / -320.1
     - 76.9 / 203.5
   * - commit FIFO SRAM write data
     - -137.8
     - 118.7
     - 247.2
   * - commit FIFO bypass registers, from ``commit_valid``
     - (none)
     - (none)
     - -179.5 (5 endpoints)
   * - commit FIFO ``read_entry`` / ``read_enable`` / ``stored`` from ``head_bank``
     - -74.4 / -86.9 / -61.2
     - -204.8 / -161.2 / -127.7
     - -64.9 / -16.4 / -7.3
   * - flush sequencer ``remaining`` / ``stripe`` / ``readable`` / ``segment_end``
     - -136.6 / -135.2 / -121.7 / -69.0
     - -15.7 / 3.5 / 14.5 / 5.0
     - -40.5 / -50.8 / -28.1 / -55.0, from the gather's ``extra``
   * - scoreboard ``evt_ack_error`` / ``durable_upper``
     - -123.3 / -59.2
     - 275.3 / 24.0
     - 348.2 / 97.5
   * - lane MBIST broadcast registers
     - -122.9
     - 60.2
     - 56.1
   * - lane 3's reset copy / ``u_control_reset``, from the synchronizer
     - -116.6 / -107.0
     - -108.8 / -106.9
     - -141.9 / -95.0
   * - sealer ``in_use`` / ``age``
     - -27.9 / -24.3
     - 100.4 / 86.0
     - 108.6 / 101.3
   * - lane 0's ``res_req_tag`` into the request tags
     - -77.8
     - -154.0 (behind a free register)
     - -40.8

Every path class of the control unit's list from ``wla_top_place_30`` and ``wla_top_cts_08`` improved except the two from the synchronizer, and the worst path is again the crossbar arbiter's (-231.2 ps on 20 credit endpoints), which this change does not touch. The new worst control path runs from the reservation unit's ``commit_valid`` at x 773 um, about 240 um of wire to the FIFO, and twelve gates of the count compare and the pop select into the bypass registers (-179.5 ps). The synchronizer stands at x 102 um beside the reset pins, and its two far loads at x 897 and 780 um cannot be reached in one cycle. Another register in front of them would move the cycle in which ``rec<i>_tready`` falls after ``core_rst_n``, so these paths need the synchronizer placed near the centre of the strip instead. The gather's egress data from its ``pick`` registers read -154.7 ps on 100 endpoints, against -67.1 ps in ``wla_top_place_30``, with the same logic. The ``start_lsn`` load from the register file at the west end into the tail read -137.8 ps, against -85.4 ps.

Mutants ran once on this RTL (``signoff run ... --only lock,design,bench,mutants``): 27 of 30 (90%) and 17 of 20 in control logic (85%), as in ``ci_03``. Of the survivors in the files changed here, ``issued_remaining[8]`` stuck at 0 in the flush sequencer stays unreached, because a segment has at most 129 stripes.

After this run, Icarus rejected the commit FIFO's loops that index the packed route array with a loop variable in the four-state check (``Array index expressions must be constant here``). The route and the write-data select are now generate loops with the same logic. The four-state check on the RTL then passes (``make check-fourstate-rtl``), as do the bench (same figures) and the lockstep run, but the placement was not repeated with that text.

Not checked: the clock tree and routing of this placement, coverage, the four-state checks of the netlists, and the scan shift check with the added registers.
