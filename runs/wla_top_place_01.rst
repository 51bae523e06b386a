Top global placement, first run
===============================

This is the first run of the top through global placement, on the top RTL as it stood
and on a stand-in abstract of the lane (230.0 x 122.04 um, rec\_ pins on the north edge,
the rest on the south edge, supply pins on M6, setup -120 ps, hold 160 ps and
clock-to-output 260 ps at SS). Every lane figure below is an estimate that rests on that
stand-in. The commit-FIFO SRAMs use the kit's typical-only view.

The run used ``flow/wla_top/config.mk`` with the 960.0 x 197.10 um outline, a 72.9 um band
and ``constraints/wla_top/flow.sdc`` (scan_en and test_mode free, timed at 943 ps). It
reached ``3_4_place_resized`` at 4 threads. Clocks are ideal, so hold figures mean nothing
yet. Areas in the run table are cells (without taps) plus macros (115,086 um2), and the
overflow is that of global placement, not of a global route.

Size
----

Synthesis gave 90,416 instances at the top, of which 17,142 flops were swapped to SDFH and
68 asynchronous flops (reset synchronizers and the TAP) were kept off the chains. After
placement buffering the top holds 102,632 cells with 15,100 um2 of cell area. The plan
counts about 21,000 cells, and the locked ceiling of 34,000 is checked at 1.5 times, so the
netlist is 2.7 times over that bar. The largest units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_datapath/u_flush_gather``
     - 25,859
   * - ``u_datapath/u_xbar`` (4 destinations, 4 sources, 4 arbiters)
     - 27,646
   * - ``u_control/u_commit_fifo``
     - 10,903
   * - ``u_datapath/u_flush_seq``
     - 6,217
   * - ``u_control/u_reserve``
     - 4,713

Timing at global placement
--------------------------

The tool's own lines::

   setup WNS -419.0 ps, TNS -4100423.2 ps, hold WNS -148.2 ps
   register paths across more than half the strip: 709

The worst path is ``scan_en`` into the SE pins of the flush gather (1,252 ps arrival). It is
a fanout of 17,000 flops before the tree and the timing repair, and the flow SDC times it at
the functional period on purpose, so it is left to repair after the tree.

The worst register path that crosses the strip (design review R1) starts at lane 3's
crossbar source and ends at lane 0's source, through lane 0's copy of the arbiter::

   head_pointer (g_lane[3].u_source) QN                73.1 ps
   7 repeaters over about 545 um                      609.3 ps
   g_lane[0].u_arbiter, 15 levels                    1140.6 ps
   g_lane[0].u_source/in_ready D                     1210.8 ps
   slack                                             -318.6 ps

The wire alone takes about 415 ps, close to half the period, and the arbiter copy adds 480
ps in the same cycle. The request state of a remote source reaches the arbiter copy without
a register below the destination, so the plan's fix for R1 (requests one cycle ahead, each
copy fed from registers next to it) is not what the RTL does. The eight scan_out paths
(-359 ps) come from lane 3 straight to the west pins, because the chains are not stitched
yet. Once they end in the top's own flops near the west edge, they go away.

Band congestion
---------------

Global placement finished with an overflow of 0.0996 and a routability weighted congestion
of 1.27, and it inflated the cells by 30% to get there. Counting the placed nets whose pins
lie on both sides of the centre line (``nets spanning the centre line`` in the placement
report) gives the demand that R2 sized the band for:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - This run
   * - Nets crossing the centre line
     - about 1,390
     - 2,500 (about 1,480 from ``u_datapath``, 365 from ``u_control``)
   * - M4 + M6 tracks at the centre, 72.9 um band, after straps
     - 2,578
     - 2,578
   * - The same after the 25% global-route reserve
     - 1,933
     - 1,933

The band cannot carry this netlist on M4 and M6 alone. At the planned 80% share of the
routable tracks it would have to be about 118 um high, or the RTL must cut the nets that
cross the centre. The global route of the placed top (``flow/wla_top/congestion.tcl``) was
still in its overflow iterations when this record was written, so its overflow figure is
not included.

Faults found
------------

The first floorplan placed every pin with its centre on the die edge, so half of each pin
lay outside the die (GRT-0036 "Pin ... is outside die area" for every port).
``flow/wla_top/pins.tcl`` now places each pin 0.12 um inside, and
``scripts/check_floorplan_top.py`` failed on this run's floorplan (1,566 failed items) and
passes on the corrected pins. This run's timing and congestion figures are not affected.

Not run
-------

Clock tree, timing repair, global and detailed routing, IR drop and signoff were not run.
The real lane abstract was not available.

Second run through the make targets
-----------------------------------

``make top-place`` then ran on later top RTL (89,050 instances, 17,810 scan flops) with the
corrected pins, as ``wla_top_place_02`` in the run table. It took 2.2 minutes of synthesis,
4.4 of floorplan and 11.2 of placement at 4 threads, and no GRT-0036 was reported. The
figures moved as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Setup WNS at global placement
     - -419.0 ps
     - -568.9 ps
   * - Register paths across more than half the strip
     - 709
     - 1,211
   * - Worst of them
     - -318.6 ps, crossbar arbiter
     - -383.3 ps, ``u_reserve/staged_limit`` to lane 0's request queue (502 um)
   * - Nets spanning the centre line
     - 2,500
     - 2,610
   * - Routability weighted congestion, inflation
     - 1.27, +30%
     - 1.24, +43%

``scripts/check_floorplan_top.py`` passes on run 02. Global placement still leaves 785 cells
over macro and keep-out edges (41 of them more than 5 um inside), so the check judges that
rule only with ``--legalized``, on a detailed-placed database.
