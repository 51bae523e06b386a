Top detailed route, stopped in the arbiter block
================================================

``make top-route`` at commit ``95b6f4e``, on the global route of ``wla_top_grt_06``, at 8 threads. The router's first pass left 57,407 violations in 32 minutes with a peak of 18.4 GB, and the run was stopped in its eighth pass after 2 hours 20 minutes, with 3,753 violations left and falling by about a tenth a pass.

From ``5_2_route.log``::

   pass    violations   minutes
      0        57,407      32.2
      1        20,928      33.7
      2        19,035      22.8
      3         6,260      14.7
      4         4,657       9.9
      5         4,225       8.5
      6         3,753      10.2

   after pass 5, by layer: Lef58EolKeepOut M4 633, M2 606, M3 441; Short M2 541, M3 272, M4 256

The violations were spread over the crossbar region after the first passes, and from pass 4 on nearly all of them stood in one box of about 40 x 20 um: 4,165 of the 4,225 after pass 5 lay at x 580 to 620 um and y 40 to 60 um. That box is the crossbar's arbiter, which ``flow/wla_top/held_cells.tcl`` packed at half density into a block 30 um wide and 14.58 um deep, with the clock tree's repair buffers around it. At a tenth a pass the router would have needed most of its 64 passes, so the run was stopped and the stage has no database.

The next placement packs the arbiter at a quarter density into a block 60 um wide. The lane, whose violations were spread, went from 29,425 to 0 in eight passes (``lane_route_11``). Nothing after the detailed route was run.
