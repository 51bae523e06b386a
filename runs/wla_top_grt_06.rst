Top global route with less margin on M4 and M6
==============================================

``make top-global-route`` at commit ``938ce5a``, on ``wla_top_cts_06``. The global route hook (``flow/wla_top/global_route.tcl``) now leaves 10% of M4 and M6 to the router's margin instead of the platform's 25%, keeps 25% on M2 and M3 and 20% on M5 and M7, and the flow's repair after global routing is skipped. The stage took 37.2 minutes at 4 threads with a peak of 6.7 GB.

Trials on the clock-tree database of ``wla_top_cts_05``, ten rounds each in a work folder of their own::

   adjustment M2 M3 M4 M5 M6 M7          overflow after ten rounds
   0.25 everywhere (eight rounds)        891
   0.3  0.25 0.15 0.2 0.15 0.2           277
   0.25 0.25 0.1  0.2 0.1  0.2           25

In ``wla_top_grt_05`` nearly all the overflow was horizontal, in one column at the band's centre through the whole band height: every net between the two halves of the strip crosses there, and the demand stood about 4% over the horizontal capacity. The M6 straps at 10.8 um already take their tracks out of the router's count, so the extra margin on M4 and M6 was not needed for them.

From ``5_1_grt.log``::

   round 5: 93, round 10: 17, round 15: 9 (boxes of the congestion reports, at x 600 to 610 um)
   [INFO GRT-0096] Final congestion report:
   M2 29.73%  M3 14.86%  M4 26.34%  M5 10.67%  M6 19.98%  M7 2.41%   Total Overflow 0
   [INFO GRT-0018] Total wirelength: 2561690 um
   GRT slow: setup WNS -813.5 ps TNS -591822.0 ps, hold WNS -57.1 ps TNS -1334.1 ps
   GRT fast: setup WNS 0.0 ps TNS 0.0 ps, hold WNS -58.7 ps TNS -5146.8 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_grt_05``
     - this run
   * - overflow, final
     - 3,584
     - 0
   * - stage time
     - stopped after 4.5 hours
     - 37.2 minutes
   * - setup WNS at SS on global-route parasitics
     - not reached
     - -813.5 ps
   * - hold WNS at SS / FF
     - not reached
     - -57.1 / -58.7 ps

The worst setup paths are scan-enable paths. The repair at placement built the ``scan_en`` net into about 14,000 scan flops as a chain of about 120 buffers, and on global-route parasitics the chain ends 6.4 ns after the port against the flow's bound of 5 ns. Sign-off holds ``scan_en`` constant in every mode, so this path is not one of its figures, but the tester's change of ``scan_en`` must settle within one shift period, which a chain of that length does not meet. A buffer tree in place of the chain is the fix at placement. On the functional endpoints (D and clock-gate enable pins), 1,796 miss by more than 50 ps, the worst by 418.1 ps from the arbiter into lane 0's destination registers. There, x1 gates drive 25 to 36 fF (an AO21x1 with 582 ps of slew), which the skipped repair would have buffered, and the launching arbiter register is clocked 135 ps after the capturing one. Detailed routing continues from this database, and the slew and timing repair goes to the routed database.
