Top placement: where the lane-pin paths lost 1.1 ns
===================================================

This run repeats ``wla_top_place_03`` on the same RTL with the register map of ``flow/common/dff_map.v`` (84,309 cells after synthesis against 89,050). Timing-driven global placement stopped again::

   [CRITICAL RSZ-2008] buffering pin input837/Y: wire step options empty

``input837`` is the port buffer of ``rel_ready``, whose net drives five gates of the release logic in the band while the pin stands on the north edge in the channel between lanes 1 and 2. The port is not registered next to its pin, which the plan requires. The run went on with ``GPL_TIMING_DRIVEN=0`` and ORFS's placement resizing (``3_4``) by hand.

Three causes were read from the paths.

The lane views. Both earlier top runs read lane views written from the placed lane, before its clock tree. The view then carries the unbuffered clock net's delay as the lane's clock tree (``max_clock_tree_path`` of 1,110.7 ps) beside setup arcs taken with ideal clocks, so every path into a lane lost 1.1 ns::

   915.0 ^ u_lane1/core_clk (wla_lane)
   -1110.7 -195.7   macro clock tree delay
   -138.0 -333.7   library setup time

Views written from the lane after its clock tree (``4_cts.odb``, propagated clocks, one corner a session) give a tree of 333 to 494 ps and consistent arcs (setup of ``mbist_addr[0]`` -195.5 ps, clock to ``xbo_data[0]`` 555 ps). With them the worst lane-pin endpoint moved from -1,764 ps to -660 ps. Views for the top must come from a lane with its clock tree.

The synchronous reset. The core reset leaves its synchronizer at the west edge and reaches every register of the band through a chain of about 30 repeaters (1.0 to 1.8 ns), which is now the worst path group::

   u_core_reset_sync/rst_out_n$_DFF_PN0_/QN -> u_datapath/u_xbar/written[10]$_SDFF_PN0_/D   -931.4 ps

The reset needs a register stage at each unit, and below each lane for the units that span the strip.

Merged copies. Synthesis merged the four lane copies and the commit-FIFO copy of the MBIST operation, and the four lane reset registers, into one register each, so one flop drove all destinations (1,430 ps from the MBIST controller to lane 1). The MBIST copies are now instances of ``wla_copy`` (commit ``f8326a1``); the reset copies follow with the reset stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``wla_top_place_03``
     - This run, placed-lane views
     - This run, views after the lane's tree
   * - Cells after synthesis
     - 89,042
     - 84,309
     - 84,309
   * - Setup WNS at SS after resizing
     - -1,934.8 ps
     - -1,764.3 ps
     - -1,345.3 ps (``scan_out``), -931.4 ps (reset)
   * - SLVT share after resizing
     - 27.1%
     - 27.1%
     - 27.1%

Placement was not timing driven, so registers still sit between their logic and their far loads (``evt_releases`` 8 repeaters from its OR gate). Not checked in this run: hold, congestion at global route, the shift and capture modes.
