Top global route of the placement with four destination select registers
========================================================================

The global-route stage of ``make -o lane-views-final top-route`` at commit ``710b38f`` (top flow inputs as ``35a9b1e``), on ``wla_top_cts_08``. An earlier start of the same stage was stopped in round 15 when the session ended. The stage took 34.5 minutes at 8 threads with a peak of 7.1 GB, 27.5 of them in the router, and the flow's repair after global routing is skipped, as in ``wla_top_grt_06``.

From ``5_1_grt.log`` and the congestion reports::

   round 5: 214 boxes, round 10: about 15, round 15: 2 (x 608 and 613 um)
   [INFO GRT-0096] Final congestion report:
   M2 31.55%  M3 17.32%  M4 28.77%  M5 11.20%  M6 18.71%  M7 3.50%   Total Overflow 0
   [INFO GRT-0018] Total wirelength: 2750413 um
   [INFO ANT-0002] Found 0 net violations.
   GRT slow: setup WNS -386.9 ps TNS -265714.4 ps, hold WNS -72.0 ps TNS -4054.4 ps
   GRT fast: setup WNS -20.9 ps TNS -37.8 ps, hold WNS -59.0 ps TNS -7072.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``wla_top_grt_06``
     - this run
   * - overflow, final
     - 0
     - 0
   * - wire length
     - 2,561,690 um
     - 2,750,413 um
   * - setup WNS / TNS at SS on global-route parasitics
     - -813.5 ps (``scan_en`` chain) / -591,822 ps
     - -386.9 / -265,714 ps
   * - hold WNS at SS / FF
     - -57.1 / -58.7 ps
     - -72.0 / -59.0 ps

The test-enable trees removed the ``scan_en`` chain that set ``wla_top_grt_06``'s worst path. The worst setup paths now run from the crossbar's source heads into lane 0's and lane 3's ``xbi_data`` pins (-386.9 and -383.7 ps), into lane 3's source slot clock-gate enable (-383.1 ps) and into the arbiter's credits (-377.1 ps). The worst hold paths are lane 1's ``xbo_data`` into its source slots at the centre (-72.0 ps). The configuration registers miss setup by up to 51.6 ps on ``cfg_clk``. None of these is repaired in this stage. The wire length is 7% longer than in ``wla_top_grt_06``, with the arbiter spread over twice the width. The detailed route of this database followed in the same make.
