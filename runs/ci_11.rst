CI on the registered restore and the runs for the mutant survivors
==================================================================

``make ci JOBS=8`` with an empty HOME in a fresh clone of ``705826e``, beside a lane global route, a top clock tree and global route on 4 threads, and a top placement.

::

   ci: 8 threads for the flow, 6 for the top's function run, 2 for the lane's
   ci: step lane_place passed in 1148 s
   ci: step top_function passed in 2535 s
   ci: step lane_function passed in 3761 s
   ci: failed steps: none
   ci: 10 passed, 0 failed in 3762 s
   figures: bench_flush_bytes_per_cycle=63.43 bench_grants_per_cycle=2 bench_ack_release_cycles=6

Every step passes. The top's draw catches 28 of 30 mutants and 18 of 20 in control logic (93.3% and 90%), the lane's 30 of 30 and 20 of 20 with its own testbench, and coverage is 99.5% of lines and 96.8% of branches at the top and 100% and 100% in the lane. The run took 63 minutes against the 20 aimed at, on fewer threads than ``ci_10`` and with the flow runs beside it. The lane's function step on two threads sets the time; it now also runs the longer lane ``traffic`` run for every mutant.
