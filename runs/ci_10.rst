CI on the registered watermark compare
======================================

``make ci JOBS=12`` with an empty HOME in a fresh clone of ``5958cc2``, with no flow run beside it.

::

   ci: step lane_place passed in 1186 s
   ci: step lane_early passed in 77 s
   ci: step top_function passed in 1226 s
   ci: step lane_function passed in 2590 s
   ci: failed steps: none
   ci: 10 passed, 0 failed in 2591 s

Every step passes, the lane's early sdc check included, now that the lane's settings give ``rst_sync_n`` its own share. The figures and mutant survivors are those of ``ci_09``: 63.43 B/cycle, 2.000 grants and 6 cycles, top mutants 28 of 30 and 17 of 20, lane mutants 28 of 30 and 19 of 20. The run took 43 minutes against the 20 aimed at. The lane's function step sets the time: on three threads it runs the top's seventeen bench runs and the lane's own testbench for every mutant.
