Lane clock tree in one slice per pin channel: global route
==========================================================

``make lane-cts lane-views lane-global-route WLA_THREADS=8`` in the main build, from the placement of ``lane_route_18`` (RTL of ``2cb7483``), with the tree stage's new step in ``flow/wla_lane/cts.tcl``: one buffer in the south strip under each pin channel takes every clock sink of its slice of the lane, so that the tree builder builds four trees, one a slice, and joins the four buffers in the strip.

Cause
-----

In ``lane_route_18`` the first stages of the register tree took 212 and 125 ps on global routes. Their nets joined two pin channels at the height of the SRAM row, where the macros block M2 and M4 and the lane has no other horizontal layer, so the routes went round the row through the south strip::

   clknet_0_core_clk_regs   driver x 111.2 um, loads x 149.9 and 84.9 um, all at y 65 to 69 um
   guides   M2 60.4  M3 113.4  M4 59.3  M5 40.5 um, down to y 26 um and back

A script that lists the clock nets whose driver and a load stand in different channels inside the row's height found 29 of them after the tree: nine nets of the main tree and its register tree, four of the tree builder's delay nets and the 16 root nets of the framer's grant trees. It also lists the four SRAM clock pins on the row's inner edges, which are not crossings, and these are left out of the counts below. The tree builder places its top levels on the lane's midline, and it measures every wire at its Manhattan length.

Tree
----

::

   Clock slices: 4 pin channels at x 33.554 98.502 163.45 228.389 um
   Clock slices: channel 0 drives 509 sinks, 1 drives 698, 2 drives 818, 3 drives 494
   CTS slow before repair: setup WNS -118.3 ps, hold WNS -103.1 ps
   CTS slow after repair: setup WNS -7.7 ps TNS -13.1 ps, hold WNS 10.3 ps
   CTS fast after repair: setup WNS 96.0 ps TNS 0.0 ps, hold WNS -9.4 ps

.. list-table::
   :header-rows: 1

   * - tree
     - register clock arrival at SS on placement estimates (median, 10% to 90%)
     - nets across channels in the row
     - worst setup and hold after repair, SS and FF (ps)
   * - one tree (``lane_route_18``)
     - 457 ps, 430 to 486 ps
     - 29
     - +10.7 / +82.2, +10.2 / +8.4
   * - a fixed binary tree of three levels above the four buffers (trial)
     - 682 ps, 667 to 699 ps
     - 32, all in the framer's gated trees
     - +6.2 / +82.7, -14.6 / -24.8
   * - four buffers fed by the port (this run)
     - 588 ps, 568 to 603 ps
     - 32, the same
     - -7.7 / +96.0, +10.3 / -9.4

The tree builder buffers each net of a fixed tree again, so three levels of its own above the buffers added 94 ps, and the trial was dropped. With the four buffers, the main tree has no net across the row, and the arrivals lie closer together, but the insertion delay is 131 ps larger, nearly all of it the tree builder's delay buffers, which balance the register trees against the gated trees behind ``ICGx1`` gates (80 ps and 140 ps of slew at each gate's output).

Global route
------------

::

   [INFO GRT-0303] Global routing runtime = 01:21:13
   Total          2706365        932868           34.47%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 852 buffers in 515 nets.
          0* |   0 |   0 |   0 |  0 |   0 | +0.0% | -431.681 | -16489.6 | -52452.2 | 700 | xbo_data[192]
       final | 113 | 627 |  84 |  4 |  23 | +0.0% | -322.215 |  -9990.2 |  -8070.9 |  43 | xbo_data[190]
       1030 |  96 | 230 |   0 | +0.3% | -323.297 | -29899.037 | u_packer/xbo_data[125]$_DFF_P_/SI

The route left no overflow after three rounds of 60 extra iterations, in which the router dropped the clock nets' spacing rule on 11 nets, against two rounds and 52 minutes in ``lane_route_18``. After the flow's slew repair the setup repair started at -431.7 ps on the packer's ``xbo_data`` outputs and stopped at -322.2 ps, and the hold repair then met -323.3 ps on the scan input of an ``xbo_data`` register. Both point to the packer's transfer-gate tree coming about 350 ps late on these routes. The stage was stopped in the hold repair, so it wrote no database, and the routes of that tree were not read.

A diagnostic route of the same tree with 5 rounds instead of 60, and no repair, reads ``xbo_data[192]`` at +98.3 ps, with the transfer gate's output at 216 ps of slew. Its clock nets with the most wire over their Manhattan length are all gated nets that join two channels at the row's height::

   clknet_0_u_framer\/grant_clk\[10\]   hpwl 110.5 um, routed 273.0 um
   clknet_0_u_framer\/grant_clk\[15\]   hpwl 106.8 um, routed 262.2 um
   u_framer/grant_clk\[9\]              hpwl  64.7 um, routed 175.6 um
   u_done/snapshot_clk\[10\]            hpwl  78.7 um, routed 180.7 um

Each grant gate of the framer stood in channel 2 while 35 of its 40 registers stood in channel 1, so its tree crossed the SRAM pair between them twice, once from the gate to its root buffer and once back to the five registers in channel 2. The tree stage now moves each register clock gate whose sinks lie mostly in another slice beside the sink nearest their median, before the slices are formed. In a trial of the tree stage it moved 47 gates, and 16 nets across the row are left, one for each framer gate's registers in the other channel::

   Clock slices: 47 register clock gates moved into the slice of most of their sinks
   CTS slow before repair: setup WNS -278.0 ps, hold WNS -102.5 ps
   CTS slow after repair: setup WNS 6.5 ps TNS 0.0 ps, hold WNS 9.7 ps
   CTS fast after repair: setup WNS 82.5 ps TNS 0.0 ps, hold WNS -10.8 ps

The moved gates' enables then run longer, which the repair after the tree recovers. The lane's next global route (``lane_route_20``) takes this tree. Not done here: the cause of the transfer-gate tree's delay on the converged routes, and any detailed route.
