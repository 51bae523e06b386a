Top ECO repair, trial on the global route
=========================================

The top's ECO stage (``flow/wla_top/eco.tcl``, ``make top-eco-repair``) is written for the routed top and its extracted SPEF. The routed database did not exist yet, so the repair part ran on a copy of the top's ``5_1_grt.odb``, the global route after ``wla_top_cts_06`` (no overflow), with global-route parasitics (``ECO_PARASITICS=global_route``), at 4 threads in a build folder of its own. The flow's own ORFS ``run`` target was called directly, with ``ECO_ODB`` on the copy and ``FLOW_VARIANT=trial``, because ``top-eco-repair`` reads ``6_final.odb`` of the base variant. No detailed route was run.

The global route reads -813.5 ps at SS on the ``scan_en`` buffer chain, which placement will fix. The trial therefore read a copy of ``constraints/wla_top/flow.sdc`` in which ``set_false_path -from [get_ports {scan_en test_mode}]`` replaces the ``set_max_delay 5000`` on those ports, so that setup repair works on the functional paths only. With the committed SDC, setup repair also takes on the scan-enable endpoints.

Stage
-----

The stage reads the database, keeps the parasitics of every net that the repairs do not touch, and estimates the touched ones from placement. It then runs, in this order:

- ``repair_design`` with a slew and capacitance margin of 20%;
- upsizing of the drivers of the nets that are still over the slew target, one size at a time, which keeps their wires;
- ``repair_timing`` for setup (without buffer removal) and then for hold, with the hold cells free;
- hold pads from ``flow/common/hold_pads.tcl`` on the endpoints that hold repair left short;
- legalization with every kept cell locked, after new cells inside the two exclusive regions (tail loop and crossbar centre) have joined their groups;
- removal of the wires of the nets whose pins changed or moved, and an incremental global route of those nets.

It fails on a new buffer that stands more than 50 um off the way from its driver to its loads, whose output net is longer than 200 um, or whose loads see more than the slew target of 256 ps; on a buffer output net over 300 um along its global route; and on a changed net whose global route is over twice its placed length and 50 um over it, or that has no route. On the top's own global route no net of 74,294 exceeds that last limit (11 exceed twice their length and 30 um).

Figures
-------

The stage's own report, with the kept nets on global-route parasitics and the touched nets on the placement estimate::

   ECO start slow: setup WNS -418.1 ps TNS -359704.3 ps, hold WNS -57.1 ps TNS -1334.1 ps
   ECO start fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -58.7 ps TNS -5127.8 ps
   ECO start: 707 slew and 0 capacitance violations
   ECO start: 2373 setup endpoints under -50 ps (macro 1241 D 1053 ENA 75 port 3 SI 1)
   ECO hold_pads slow: setup WNS -160.5 ps TNS -157068.1 ps, hold WNS 22.8 ps TNS 0.0 ps
   ECO hold_pads fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -1.0 ps TNS -1.0 ps
   ECO hold_pads: 13 slew and 0 capacitance violations
   ECO repaired: 1417 setup endpoints under -50 ps (macro 843 D 513 ENA 58 port 2 SI 1)

After the incremental global route, every net was estimated again from its global route::

   ECO global_route_parasitics slow: setup WNS -278.1 ps TNS -240314.3 ps, hold WNS 26.5 ps TNS 0.0 ps
   ECO global_route_parasitics fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -1.0 ps TNS -1.0 ps
   ECO global_route_parasitics: 32 slew and 0 capacitance violations
   ECO global_route_parasitics: 2000 setup endpoints under -50 ps (macro 1060 D 868 ENA 68 port 3 SI 1)

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - after repair (placement estimate on touched nets)
     - after the incremental global route (all nets)
   * - slew violations (Liberty 320 ps), pins
     - 707
     - 13
     - 32
   * - capacitance violations
     - 0
     - 0
     - 0
   * - setup WNS / TNS at SS
     - -418.1 / -359,704 ps
     - -160.5 / -157,068 ps
     - -278.1 / -240,314 ps
   * - setup endpoints under -50 ps at SS
     - 2,373
     - 1,417
     - 2,000
   * - hold WNS at SS / FF
     - -57.1 / -58.7 ps
     - +22.8 / -1.0 ps
     - +26.5 / -1.0 ps

Each step, with its time at 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - change
   * - read, global-route estimate, first report
     - 1.8 min
     -
   * - ``repair_design``
     - 0.5 min
     - 526 buffers on 421 nets, 64 cells resized, slew misses 707 to 36
   * - driver upsizing
     - 0.1 min
     - 23 drivers upsized, 24 nets left (flops, the largest buffer), slew misses 32
   * - ``repair_timing -setup``
     - 17.0 min
     - 170 buffers, 3,146 cells resized (2,328 of them to LVT), 19 clones, 77 pin swaps
   * - ``repair_timing -hold``
     - 0.9 min
     - about 640 hold cells (``hold*``), hold at FF -1.0 ps on ``u_arbiter/no_credit[0]``, whose setup is -48.5 ps
   * - hold pads
     - 0.2 min
     - 1 cell
   * - legalization
     - 0.8 min
     - 3,771 new and resized cells, largest move 9.1 um, 634 new cells in the regions' groups
   * - checks and incremental global route
     - 0.4 min
     - 6,032 changed nets, routed in 5 s, no long way and no unrouted net
   * - global-route estimate and report
     - 0.8 min
     -

The stage ended with 1,353 new cells (646 hold cells and 707 buffers and clones) and 2,418 cells of another size than at the start, in 23.4 minutes of wall time with a peak of 4.6 GB. No step ran over 30 minutes. Setup repair took most of the time, because it works through every one of the 3,084 violating endpoints (``-repair_tns 100``), and most of them stay violated.

Outcome
-------

The run stopped on its own check at one buffer of setup repair, so it wrote ``6_0_eco_failed.odb`` and no ``6_0_eco.odb``::

   ECO buffer rebuffer60636: detour 31.9 um, output net 16.2 um, load slew 18.2 ps, over 25 um, 200 um or 256 ps

The limit was 25 um in that run. The buffer splits two loads off a net whose other loads lie elsewhere, so it stands on the way to all of them, and its own loads see 18 ps. The limit is now 50 um, against the 76 to 240 um of the lane's misplaced buffers (``lane_eco_02``), so the run would pass this check. The repair figures above come from this run, and a run with the new limit was not made. An earlier run stopped with RSZ-3017 at a hold pad on the net from ``rec2_tag[15]`` into lane 2, which placement keeps as placed. Such pins are now reported and skipped.

The stage's own figures are optimistic. Setup at SS reads -160.5 ps on the placement estimate of the touched nets and -278.1 ps once every net is estimated from its global route, and TNS goes from -157,068 to -240,314 ps. The worst path after the route runs from the crossbar destination's ``select[0]`` through a new ``rebuffer60692`` and resized gates to lane 0's ``xbi_data[1]``, with the launch clock at 845.9 ps. Which of the 6,032 touched nets carry the difference was not traced. The detailed route will give the touched nets about their global-route load, so a result near -270 ps is to be expected there, not -160 ps. Three drivers resized by ``replace_cell`` kept the global-route capacitance of their nets (41.55, 43.15 and 38.14 fF before and after), so the difference does not come from that.

A second run of the same stage estimated the touched nets from their incremental global route during the repairs (``est::set_parasitics_src global_routing`` in a copy of the script). Its figures agree with the route:

.. list-table::
   :header-rows: 1

   * - figure
     - touched nets from placement (the stage)
     - touched nets from their global route (copy)
   * - setup WNS / TNS at SS after repair
     - -160.5 / -157,068 ps
     - -189.8 / -247,456 ps
   * - the same with every net from its global route
     - -278.1 / -240,314 ps
     - -268.4 / -252,232 ps
   * - hold WNS at SS / FF, every net from its global route
     - +26.5 / -1.0 ps
     - +26.7 / +6.8 ps
   * - slew violations on the global route
     - 32
     - 1
   * - time of ``repair_design``, setup and hold repair
     - 0.5, 17.0 and 0.9 min
     - 4.5, 8.5 and 7.1 min
   * - whole run, peak memory
     - 23.4 min, 4.6 GB
     - 24.4 min, 4.5 GB
   * - new buffers over the 50 um detour limit
     - 0
     - 75 (54 to 128 um, their loads at 76 to 193 ps)

Both end near -270 ps at SS on the global route. The copy clears the slew and the hold at FF, but 75 of its new buffers stand 54 to 128 um out of the straight way from their drivers to their loads, whose slew is 76 to 193 ps, and the stage's detour check stops it. Why those buffers stand there was not traced. The stage keeps the placement estimate, whose buffers pass that check.

Setup is not closed in any case. The crossbar paths into lane 0 and the crossbar source's clock-gate enables of ``g_lane[3]`` stay at -160 to -190 ps after repair, and most of the remaining endpoints are lane inputs (``xbi_data``, ``res_gnt_lsn``). Of the 13 slew misses left after repair, ``tap_tck`` into ``clkbuf_0_tap_tck`` (1,284 ps) is a clock net, which the stage leaves alone. The three others that were traced are nets whose global route is 2.2 to 2.5 times their placed length (for example ``u_datapath/u_xbar/net55784``, 238.3 um for 105.1 um), which repair_design judges by its own shorter estimate.

Checks on bad input
-------------------

A copy of the stage without timing repair, with three faults planted after the repairs, stopped on each of them. One new buffer was moved 150 um west before legalization, a 400 um guide was added to one changed net after the global route, and the guides of another were cleared::

   ECO buffer u_regfile/wire59995: detour 228.7 um, output net 114.7 um, load slew 58.6 ps, over 50 um, 200 um or 256 ps
   ECO buffer wire60004: output net net59936 541.4 um along its global route, 142.0 um placed, over 300 um
   ECO net net59936: 541.4 um along its global route, 142.0 um placed
   ECO net net51159: no global route, 27.4 um placed
   Error: eco_bad.tcl, 704 ECO: 2 buffers far from their loads, 1 changed nets routed the long way round, 1 changed nets without a route

A move of 60 um gave a detour of 48.7 um, under the limit, because the buffer had stood inside the box of its driver and loads. The output-length and load-slew limits of the buffer check did not fire on these faults.

Frozen check
------------

The ``frozen`` check of ``signoff/wla_top_eco.toml`` ran on the database of a run without timing repair (``repair_design``, driver upsizing, 759 hold pads), against the copy of ``5_1_grt.odb``, from a scratch configuration with the same ``[frozen]`` table (``signoff run ... --only frozen -j 1``, 102 s)::

   PASS  frozen       6 of 6 items passed, 102 s
   cells_added 1286, cells_removed 0, cells_resized 87, cells_moved 28, nets_rerouted 0

The 28 moved cells are resized cells that legalization shifted. That database has no clones or pin swaps of setup repair.

Not run or not checked
----------------------

- The stage on the routed top with its extracted SPEF, and ``make top-eco``. The detailed route script (``flow/wla_top/eco_route.tcl``) has not run.
- Which touched nets make the placement estimate optimistic.
- Sign-off of the ECO (``signoff/wla_top_eco.toml``) beyond the ``frozen`` check above.
- The trial's timing figures rest on the lanes' views, and the commit-FIFO SRAM has a typical view only, so they are estimates.
