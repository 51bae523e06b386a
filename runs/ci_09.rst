CI on the mended RTL and the new bench runs
===========================================

``make ci JOBS=8`` with an empty HOME in a fresh clone of ``0ef8076``, beside a lane global-route run (8 threads), a top run (4 threads) and bench simulations on the same 15 cores.

::

   ci: step lane_early FAILED after 146 s
   ci: step top_function passed in 2064 s
   ci: step lane_function passed in 2759 s
   ci: failed steps: lane_early
   ci: 9 passed, 1 failed in 2760 s

   fail input_delay/func: rst_sync_n: [0, 0.2829] ns as written at SS (min at most 0, max at least 0.5658)

The lane's early sdc check failed because its sign-off settings still gave ``rst_sync_n`` the band's 60% of the period, while the lane's constraints now write 30% for it. The settings now carry the reset input's own share (``signoff/wla_lane.toml`` and its ECO copy), and the early check then passes 38 of 38 items on the same placed lane. Every other step passes: the top's bench 17 of 17 items with 63.43 B/cycle, 2.000 grants and 6 cycles, its mutants 28 of 30 and 17 of 20, coverage 99.5% of lines and 96.8% of branches; the lane's mutants 28 of 30 and 19 of 20 and its coverage 100% and 100%. The top's synthesis on the placed lane's views gives 49,381 cells in sign-off's size check. The run took 46 minutes on a loaded machine, against 20.2 for ``ci_08`` alone.
