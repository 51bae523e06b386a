CI with the gather's enables from registers
===========================================

``make ci JOBS=4`` with an empty HOME in a fresh clone of ``8184f1e``, at a lower priority beside the lane's detailed route on eight threads and the top's global route on four. Against ``ci_06`` the RTL has the flush gather's landing and skid gates enabled from registers (``946b513``, ``244a3dc``); the other changes are in the top's back-end settings, which CI does not run.

::

   ci: step lane_place passed in 1185 s
   ci: step top_function passed in 2139 s
   ci: step lane_function passed in 2352 s
   ci: 10 passed, 0 failed in 2353 s
   top_function  all 90 % (at least 85), 27 of 30 caught
   top_function  control 85 % (at least 70), 17 of 20 caught
   top_function  lines 99.501 %, branches 96.721 %
   lane_function all 93.333 %, control 95 %, lines 100 %, branches 100 %
   figures: bench_flush_bytes_per_cycle=63.43 bench_grants_per_cycle=2 bench_ack_release_cycles=6

Every step passes, with the same survivors as ``ci_06``. The run took 39 minutes on a loaded machine, against 27.7 for ``ci_06``.
