CI with the placement repair and the gather and commit FIFO changes
===================================================================

``make ci JOBS=4`` with an empty HOME in a fresh clone of ``f8803d9``, at a lower priority beside the lane's flow on eight threads and the top's clock tree on four. The RTL of ``dfd72e0`` draws new mutants.

.. list-table::
   :header-rows: 1

   * - step
     - ``ci_05``, s
     - this run, s
   * - lane flow through placement
     - 1,167
     - 647
   * - lane checks, early check, views
     - 161, 315, 205
     - 153, 215, 180
   * - top synthesis and early check
     - 278, 234
     - 195, 192
   * - top function run (bench, mutants, coverage)
     - 2,305
     - 1,501
   * - lane function run (bench, mutants, coverage)
     - 2,345
     - 1,660
   * - whole run
     - 2,347
     - 1,661

::

   ci: 10 passed, 0 failed in 1661 s
   top_function  all 90 % (at least 85), 27 of 30 caught
   top_function  control 85 % (at least 70), 17 of 20 caught
   top_function  lines 99.501 %, branches 96.721 %
   lane_function all 93.333 % (at least 85), 28 of 30 caught
   lane_function control 95 % (at least 70), 19 of 20 caught
   figures: bench_flush_bytes_per_cycle=63.43 bench_grants_per_cycle=2 bench_ack_release_cycles=6

Every step passes. The run took 27.7 minutes against the 20 aimed at; the two function runs, which go side by side, set the time. The top's survivors are listed in ``doc/verification.rst``.
