Top global route after the clock tree without its non-default rule
==================================================================

The global route stage of ``make top-global-route`` at commit ``9dc80fd``, on ``wla_top_cts_05``: clock nets on M4 to M7 without the tree's non-default rule, signals on M2 to M7, the platform's layer adjustment of 0.25, and at most twenty rounds against overflow. A study on the ``wla_top_cts_04`` database with the same clock settings (eight rounds, four threads, in a work folder of its own) had left 891 of overflow, against 324,754 with the rule and M5 to M7 (``wla_top_grt_04``).

The rounds took 61 minutes at four threads. Overflow by the router's reports, and the share at x 595 to 625 um (``flow/wla_top/congestion_map.py`` and the reports' boxes)::

   round   total   x 595 to 625 um
       5   2,828   2,318
      10   1,316   1,280
      15   1,390   1,339
      20   1,410   1,358
   final   3,560   3,535   (after the router's last pass)

   Final congestion report:  M2 1176, M3 333, M4 1191, M5 113, M6 699, M7 72, total 3584

The gather's clock nets no longer pile onto M6. Nearly all the overflow stands in one column 30 um wide through the whole band, at the crossbar's arbiter, which ``flow/wla_top/held_cells.tcl`` packs at half density into a 30 um block at the band's centre. By net, the gcells over capacity there hold the crossbar's repair buffers and buses, the arbiter's own nets, the crossbar data into the lanes (``xbi_data``), and the gather's slot data and clock nets that pass the centre on their way to the egress pins. The overflow fell to about 1,300 by round 10 and stayed there, and the router's final pass took it to 3,584.

After the rounds, the flow's repair (``repair_design`` with global-route parasitics, 75,000 nets in about 80 minutes) added about 770 buffers, and the incremental global route of the repaired nets (``global_route -end_incremental``) then ran for two and a half hours without a report and was stopped, so the stage has no ``5_1_grt.odb`` and no slack after global routing. The clock tree stage's ``4_cts.odb`` stands. With the column over capacity, each incremental pass rips up and reroutes there again. The next run needs room at the arbiter before it comes to this stage, and fewer rounds for the incremental route.

The arbiter block needs more room, which the placement gives it only in a later run; detailed routing starts from this database to see how much of the column the router clears.
