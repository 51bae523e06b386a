Top placement with setup repair before legalization
===================================================

The database of ``wla_top_place_35`` was taken again from global placement (``3_3_place_gp.odb``, RTL of ``3cc7c98``), and the placement resizing step was run with ``repair_timing`` on placement estimates added after ``repair_design``, in a build folder of its own at 4 threads. Detailed placement and ``make top-report`` followed as in the flow.

::

   [INFO RSZ-0094] Found 395 endpoints with setup violations.
   worst slack max -192.10          (before the repair)
   [INFO RSZ-0051] Resized 339 instances: 117 up, 1 up match, 0 down, 221 VT
   [INFO RSZ-0040] Inserted 73 buffers.
   worst slack max -7.25            (after the repair, 5.2 minutes)
   REPORT slow setup WNS -204.9 ps TNS -19356.9 ps, hold WNS 34.5 ps   (after detailed placement)

The repair reached -7.3 ps on the resized database, and detailed placement gave nearly all of it back. Its legalization moved cells by 0.6 um on average and up to 81 um. The worst paths after it were the arbiter's again, and their buffers stood in the rows just outside the crossbar region (y 30 and 74 um, with the region from 30.2 to 72.9 um). Buffers that ``repair_design`` and ``repair_timing`` insert join no group, and the legalizer moves every cell of no group out of an exclusive region. The same had happened in every earlier placement to the 1,206 buffers of ``repair_design``, which explains the buffers in the rows at the region's edges in the paths of ``wla_top_place_35``.

The fix, in ``dfd72e0``, puts every new cell that stands inside an exclusive region into that region's group before each legalization: after the repair at placement, in each round of the clock tree script and after the repair that follows the tree (``flow/common/region_join.tcl``). The ECO script had its own copy of this step, which it now shares.
